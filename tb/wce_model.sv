`timescale 1ns/1ps

package wce_model_pkg;

  localparam int PINS = 64;
  localparam int TG = 5;
  localparam int ENTRY_BITS = 12 * TG;
  localparam int SLOTS = 4;
  localparam int LOG_RECORDS = 1024;
  localparam int COUNT_MAX = 65535;

  localparam int STOPPED = 0;
  localparam int ARMED = 1;
  localparam int RUNNING = 2;
  localparam int DRAINING = 3;

  localparam int EV_NONE = 0;
  localparam int EV_DRIVE_LOW = 1;
  localparam int EV_DRIVE_HIGH = 2;
  localparam int EV_DRIVE_OFF = 3;
  localparam int EV_EDGE_LOW = 4;
  localparam int EV_EDGE_HIGH = 5;
  localparam int EV_EDGE_MID = 6;
  localparam int EV_OPEN_LOW = 7;
  localparam int EV_OPEN_HIGH = 8;
  localparam int EV_CLOSE = 9;

  function automatic bit is_drive(int code);
    return code >= EV_DRIVE_LOW && code <= EV_DRIVE_OFF;
  endfunction

  function automatic bit is_strobe(int code);
    return code >= EV_EDGE_LOW && code <= EV_CLOSE;
  endfunction

  function automatic bit [11:0] table_address(int pin, int timeset, int character);
    bit [11:0] address;
    address[11:10] = 2'(pin / 16);
    address[9:8] = 2'((pin % 16) / 4);
    address[7:6] = 2'(pin % 4);
    address[5:3] = 3'(timeset);
    address[2:0] = 3'(character);
    return address;
  endfunction

  function automatic int address_pin(bit [11:0] address);
    return 16 * int'(address[11:10]) + 4 * int'(address[9:8]) + int'(address[7:6]);
  endfunction

  // An engine access that presetn cuts ends by what the APB side kept of it
  // through the reset: whether apb_psel stayed high at every edge, whether
  // its access was issued, and whether the engine was in reset at an edge
  // after the issue.
  localparam int CUT_REPLY = 0;
  localparam int CUT_REFUSED = 1;
  localparam int CUT_ENGINE_RESET = 2;
  localparam int CUT_DROPPED = 3;

  function automatic int cut_outcome(bit selected, bit issued, bit engine_reset);
    if (!selected) return CUT_DROPPED;
    if (issued && engine_reset) return CUT_ENGINE_RESET;
    if (issued) return CUT_REPLY;
    return CUT_REFUSED;
  endfunction

  function automatic string cut_name(int outcome);
    case (outcome)
      CUT_REPLY: return "the reply of its one access";
      CUT_REFUSED: return "apb_pslverr, no effect";
      CUT_ENGINE_RESET: return "apb_pslverr after the engine reset";
      default: return "dropped";
    endcase
  endfunction

  class wce_vector;
    int unsigned uid;
    int unsigned number;
    bit [2:0] timeset;
    bit last;
    bit [2:0] chars [PINS];
    bit conflict;
    bit [63:0] fail_mask;
    bit [3:0] drive_code [SLOTS][PINS];
    bit [5:0] drive_vern [SLOTS][PINS];
    bit [3:0] strobe_code [SLOTS][PINS];
    bit [5:0] strobe_vern [SLOTS][PINS];
    longint present_cycle;
    longint accept_cycle;
    longint take_cycle;
    bit capture_on_vec;
    bit counted;

    function new();
      uid = 0;
      number = 0;
      timeset = 0;
      last = 0;
      conflict = 0;
      fail_mask = 0;
      present_cycle = -1;
      accept_cycle = -1;
      take_cycle = -1;
      capture_on_vec = 0;
      counted = 0;
      for (int p = 0; p < PINS; p++) begin
        chars[p] = 0;
        for (int s = 0; s < SLOTS; s++) begin
          drive_code[s][p] = 0;
          drive_vern[s][p] = 0;
          strobe_code[s][p] = 0;
          strobe_vern[s][p] = 0;
        end
      end
    endfunction

    function bit [63:0] header();
      bit [63:0] record;
      record = 0;
      record[31:0] = number;
      record[34:32] = timeset;
      record[35] = last;
      record[36] = conflict;
      return record;
    endfunction
  endclass

  class wce_model;
    bit [ENTRY_BITS-1:0] entry [PINS][8][8];
    bit loaded [PINS][8][8];
    int cmp_delay;
    int state;
    int unsigned vec_count;
    int unsigned underrun_vec;
    bit underrun;
    bit framing;
    bit overflow;
    bit conflict;
    bit limit_flag;
    int unsigned fail_limit;
    int unsigned fail_vectors;
    longint limit_edge;
    bit port_open;
    bit held_valid;
    bit [97:0] held_beat;
    wce_vector pending;
    bit window_open [PINS];
    bit window_high [PINS];
    bit window_fail [PINS];
    int unsigned fail_count [PINS];
    bit [63:0] log_record [$];
    int unsigned next_uid;
    int unsigned framing_events;
    int unsigned conflicts_seen;
    int unsigned failing_vectors;
    int unsigned strobes_judged;
    int unsigned strobes_failed;
    int unsigned arms;
    int unsigned stops;
    string problem [$];

    function new();
      for (int p = 0; p < PINS; p++)
        for (int t = 0; t < 8; t++)
          for (int c = 0; c < 8; c++) begin
            entry[p][t][c] = 0;
            loaded[p][t][c] = 0;
          end
      next_uid = 0;
      framing_events = 0;
      conflicts_seen = 0;
      failing_vectors = 0;
      strobes_judged = 0;
      strobes_failed = 0;
      arms = 0;
      stops = 0;
      engine_reset();
    endfunction

    // rst_n alone clears all but the tables
    function void engine_reset();
      cmp_delay = 4;
      state = STOPPED;
      vec_count = 0;
      underrun_vec = 0;
      underrun = 0;
      framing = 0;
      overflow = 0;
      conflict = 0;
      limit_flag = 0;
      fail_limit = 0;
      fail_vectors = 0;
      limit_edge = -1;
      port_open = 0;
      held_valid = 0;
      held_beat = 0;
      pending = null;
      for (int p = 0; p < PINS; p++) begin
        window_open[p] = 0;
        window_high[p] = 0;
        window_fail[p] = 0;
        fail_count[p] = 0;
      end
      log_record.delete();
    endfunction

    // table and configuration
    function void write_entry(bit [11:0] address, bit [ENTRY_BITS-1:0] data);
      int pin = address_pin(address);
      entry[pin][address[5:3]][address[2:0]] = data;
      loaded[pin][address[5:3]][address[2:0]] = 1;
    endfunction

    function bit entry_known(bit [11:0] address);
      return loaded[address_pin(address)][address[5:3]][address[2:0]];
    endfunction

    function bit [ENTRY_BITS-1:0] read_entry(bit [11:0] address);
      return entry[address_pin(address)][address[5:3]][address[2:0]];
    endfunction

    function void arm();
      if (state != STOPPED) problem.push_back($sformatf("model: arm applied in state %0d", state));
      arms++;
      state = ARMED;
      vec_count = 0;
      underrun = 0;
      underrun_vec = 0;
      fail_vectors = 0;
      limit_flag = 0;
      limit_edge = -1;
      port_open = 1;
    endfunction

    function void clear();
      for (int p = 0; p < PINS; p++) fail_count[p] = 0;
      log_record.delete();
      overflow = 0;
      conflict = 0;
      framing = 0;
      limit_flag = 0;
      fail_vectors = 0;
    endfunction

    // stop: the port closes, beats not yet taken are dropped and the run drains
    function void stop();
      if (state != ARMED && state != RUNNING) problem.push_back($sformatf("model: stop applied in state %0d", state));
      stops++;
      state = DRAINING;
      port_open = 0;
      held_valid = 0;
      pending = null;
    endfunction

    // the fail limit acts at the count edge as a stop accepted there, after
    // the vector register has taken its vector and the beat of that edge has
    // been paired
    function void limit_stop(longint count_edge);
      if (state == RUNNING) state = DRAINING;
      port_open = 0;
      held_valid = 0;
      pending = null;
      limit_edge = count_edge;
    endfunction

    function void drained();
      state = STOPPED;
    endfunction

    function int log_count();
      return log_record.size();
    endfunction

    // one accepted beat; returns 1 when it completes a vector
    function bit beat(bit first, bit [97:0] data, longint present_cycle, longint accept_cycle, bit on_vec);
      wce_vector v;
      if (!port_open) return 0;
      if (first) begin
        if (held_valid) begin
          framing = 1;
          framing_events++;
        end
        held_valid = 1;
        held_beat = data;
        return 0;
      end
      if (!held_valid) begin
        framing = 1;
        framing_events++;
        return 0;
      end
      v = new();
      v.uid = next_uid++;
      for (int p = 0; p < 32; p++) begin
        v.chars[p] = held_beat[3*p +: 3];
        v.chars[p + 32] = data[3*p +: 3];
      end
      v.timeset = {held_beat[97:96], data[96]};
      v.last = data[97];
      v.present_cycle = present_cycle;
      v.accept_cycle = accept_cycle;
      v.capture_on_vec = on_vec;
      held_valid = 0;
      if (v.last) port_open = 0;
      if (pending != null)
        problem.push_back($sformatf("model: vector completed at cycle %0d while another waits", accept_cycle));
      pending = v;
      return 1;
    endfunction

    // events of one pin's entry
    function void expand(wce_vector v, int pin);
      bit [ENTRY_BITS-1:0] e;
      if (!loaded[pin][v.timeset][v.chars[pin]])
        problem.push_back($sformatf("bench: pin %0d uses timing set %0d character %0d, which was never loaded",
                                    pin, v.timeset, v.chars[pin]));
      e = entry[pin][v.timeset][v.chars[pin]];
      for (int g = 0; g < TG; g++) begin
        int code = int'(e[12*g +: 4]);
        int slot = int'(e[12*g + 4 +: 2]);
        bit [5:0] vern = e[12*g + 6 +: 6];
        if (is_drive(code)) begin
          if (v.drive_code[slot][pin] == 0) begin
            v.drive_code[slot][pin] = 4'(code);
            v.drive_vern[slot][pin] = vern;
          end else v.conflict = 1;
        end else if (is_strobe(code)) begin
          if (v.strobe_code[slot][pin] == 0) begin
            v.strobe_code[slot][pin] = 4'(code);
            v.strobe_vern[slot][pin] = vern;
          end else v.conflict = 1;
        end
      end
    endfunction

    // one clk_vec edge, giving the vector taken or null
    function wce_vector vector_edge(longint edge_cycle, output bit idle);
      wce_vector v;
      idle = 0;
      v = null;
      if (pending != null && pending.accept_cycle < edge_cycle) begin
        if (state == ARMED || state == RUNNING) begin
          v = pending;
          pending = null;
          v.number = vec_count;
          vec_count++;
          v.take_cycle = edge_cycle;
          if (v.number == 0)
            for (int p = 0; p < PINS; p++) begin
              window_open[p] = 0;
              window_fail[p] = 0;
            end
          for (int p = 0; p < PINS; p++) expand(v, p);
          if (v.conflict) conflicts_seen++;
          state = v.last ? DRAINING : RUNNING;
          return v;
        end
        problem.push_back($sformatf("model: complete vector waits at cycle %0d in state %0d", edge_cycle, state));
        pending = null;
      end
      if (state == RUNNING) begin
        idle = 1;
        if (!underrun) begin
          underrun = 1;
          underrun_vec = vec_count;
        end
      end
      return v;
    endfunction

    // compare rules for one strobe, in firing order per pin
    function void judge(int pin, wce_vector v, int code, bit [3:0] answer);
      bit hi = answer[0];
      bit lo = answer[1];
      bit win_hi = answer[2];
      bit win_lo = answer[3];
      bit failed = 0;
      strobes_judged++;
      if (window_open[pin] && (window_high[pin] ? !win_hi : !win_lo)) window_fail[pin] = 1;
      case (code)
        EV_EDGE_LOW: failed = !lo;
        EV_EDGE_HIGH: failed = !hi;
        EV_EDGE_MID: failed = hi || lo;
        EV_OPEN_LOW, EV_OPEN_HIGH: begin
          if (window_open[pin] && window_fail[pin]) failed = 1;
          window_open[pin] = 1;
          window_high[pin] = (code == EV_OPEN_HIGH);
          window_fail[pin] = 0;
        end
        EV_CLOSE: begin
          if (window_open[pin] && window_fail[pin]) failed = 1;
          window_open[pin] = 0;
          window_fail[pin] = 0;
        end
        default: problem.push_back($sformatf("model: strobe code %0d judged on pin %0d", code, pin));
      endcase
      if (failed) begin
        v.fail_mask[pin] = 1;
        strobes_failed++;
      end
    endfunction

    // counters, FAIL_VECTORS and log at the count edge, E+8; returns 1 when
    // the count brings FAIL_VECTORS to the limit while running
    function bit count(wce_vector v);
      bit reached = 0;
      v.counted = 1;
      for (int p = 0; p < PINS; p++)
        if (v.fail_mask[p] && fail_count[p] < COUNT_MAX) fail_count[p]++;
      if (v.conflict) conflict = 1;
      if (v.fail_mask != 0) begin
        failing_vectors++;
        if (fail_vectors < COUNT_MAX) begin
          fail_vectors++;
          reached = fail_limit != 0 && fail_vectors == fail_limit;
        end
        if (log_record.size() + 2 <= LOG_RECORDS) begin
          log_record.push_back(v.header());
          log_record.push_back(v.fail_mask);
        end else overflow = 1;
      end
      if (reached && state == RUNNING) begin
        limit_flag = 1;
        return 1;
      end
      return 0;
    endfunction

    // the last vector's results are in, E+9
    function void finish(wce_vector v);
      if (v.last) state = STOPPED;
    endfunction

    function bit [31:0] log_word(int word);
      bit [63:0] record = log_record[word / 2];
      return (word % 2 == 0) ? record[31:0] : record[63:32];
    endfunction

    function bit [8:0] status_flags();
      return {limit_flag, 2'b00, conflict, overflow, framing, underrun, 2'(state)};
    endfunction
  endclass

endpackage
