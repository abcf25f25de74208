`timescale 1ns/1ps

module wce_tb;

  import wce_model_pkg::*;

  // ports
  logic clk_fast = 0;
  logic rst_n = 1;
  logic pclk = 0;
  logic presetn = 1;
  logic scan_clk = 0;
  logic scan_mode = 0;
  logic scan_en = 0;
  logic [19:0] scan_in = '0;
  wire [19:0] scan_out;
  wire seq_clk;
  wire seq_ready;
  logic seq_valid = 0;
  logic seq_first = 0;
  logic [97:0] seq_data = '0;
  wire [63:0] pe_drv_fire;
  wire [127:0] pe_drv_data;
  wire [383:0] pe_drv_vern;
  wire [63:0] pe_stb_fire;
  wire [383:0] pe_stb_vern;
  logic [255:0] pe_cmp = '0;
  wire [3:0] pe_clk;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [15:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;

  wce_top dut (
    .clk_fast(clk_fast),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .scan_clk(scan_clk),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .seq_clk(seq_clk),
    .seq_ready(seq_ready),
    .seq_valid(seq_valid),
    .seq_first(seq_first),
    .seq_data(seq_data),
    .pe_drv_fire(pe_drv_fire),
    .pe_drv_data(pe_drv_data),
    .pe_drv_vern(pe_drv_vern),
    .pe_stb_fire(pe_stb_fire),
    .pe_stb_vern(pe_stb_vern),
    .pe_cmp(pe_cmp),
    .pe_clk(pe_clk),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr)
  );

  // register map
  localparam bit [15:0] A_CTRL = 16'h0000;
  localparam bit [15:0] A_STATUS = 16'h0004;
  localparam bit [15:0] A_CMP_DELAY = 16'h0008;
  localparam bit [15:0] A_VEC_COUNT = 16'h000C;
  localparam bit [15:0] A_UNDERRUN_VEC = 16'h0010;
  localparam bit [15:0] A_LOG_COUNT = 16'h0014;
  localparam bit [15:0] A_FAIL_LIMIT = 16'h0018;
  localparam bit [15:0] A_FAIL_VECTORS = 16'h001C;
  localparam bit [15:0] A_TBL_ADDR = 16'h0020;
  localparam bit [15:0] A_TBL_DATA0 = 16'h0024;
  localparam bit [15:0] A_TBL_DATA1 = 16'h0028;
  localparam bit [15:0] A_TBL_CMD = 16'h002C;
  localparam bit [15:0] A_FAIL_COUNT = 16'h0400;
  localparam bit [15:0] A_LOG = 16'h2000;

  localparam int MUST_OK = 0;
  localparam int MUST_ERR = 1;
  localparam int EITHER = 2;

  localparam real PCLK_HALF_NS = 10.0;
  localparam real PCLK_START_NS = 3.3;
  localparam real SCAN_HALF_NS = 20.0;
  localparam real OBSERVE_NS = 1.0;
  localparam real CMP_INPUT_NS = 3.0;
  localparam real APB_DRIVE_NS = 2.0;
  localparam real APB_STAGE_NS = 1.0;
  localparam real RESET_DRIVE_NS = 2.0;

  localparam int EVENT_LATENCY = 13;
  localparam int COUNT_LATENCY = 32;
  localparam int RESULT_LATENCY = 36;
  localparam int LIMIT_DRAIN = 40;
  int error_limit = 40;

  string test_name = "workload";
  real period_ns = 7.5;
  longint unsigned seed = 1;
  int errors = 0;
  bit finished = 0;

  // random numbers
  longint unsigned rng_state = 64'h9E3779B97F4A7C15;
  longint unsigned level_rng_state = 64'hD1B54A32D192ED03;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  endfunction

  function automatic int unsigned rnd();
    return 32'(xorshift(rng_state) >> 11);
  endfunction

  function automatic int unsigned level_rnd();
    return 32'(xorshift(level_rng_state) >> 11);
  endfunction

  function automatic int rnd_range(int low, int high);
    return low + int'(rnd() % (high - low + 1));
  endfunction

  // reporting
  function automatic void error(string message);
    errors++;
    if (errors <= error_limit) $display("ERROR t=%0t cycle %0d: %s", $time, cyc, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopping at the limit (test=%s)", errors, test_name);
      $finish;
    end
  endfunction

  // a repeated protocol mismatch is reported once and counted
  int repeats [string];

  function automatic void error_once(string key, string message);
    if (repeats.exists(key)) repeats[key]++;
    else begin
      repeats[key] = 1;
      error(message);
    end
  endfunction

  function automatic void note(string message);
    $display("NOTE t=%0t: %s", $time, message);
  endfunction

  // clocks
  bit scan_clock_on = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.5;
    forever begin
      #(period_ns / 2.0);
      clk_fast = ~clk_fast;
    end
  end

  initial begin
    #(PCLK_START_NS);
    forever begin
      pclk = 1;
      #(PCLK_HALF_NS);
      pclk = 0;
      #(PCLK_HALF_NS);
    end
  end

  initial begin
    #(SCAN_HALF_NS);
    while (scan_clock_on) begin
      scan_clk = ~scan_clk;
      #(SCAN_HALF_NS);
    end
    scan_clk = 0;
  end

  // input drivers
  // Tasks in the class below never write a port. The simulator does not
  // re-evaluate the design's logic after a write from a class method, so they
  // set these and the processes here apply them a fixed time after the edge.
  logic next_psel = 0;
  logic next_penable = 0;
  logic next_pwrite = 0;
  logic [15:0] next_paddr = '0;
  logic [31:0] next_pwdata = '0;
  logic next_presetn = 1;
  logic next_scan_mode = 0;
  bit apb_on_scan = 0;
  logic next_rst_n = 1;
  bit clear_last_flag = 0;
  real rst_rise_due = -1.0;

  always @(posedge pclk) begin
    #(APB_DRIVE_NS);
    if (!apb_on_scan) begin
      apb_psel = next_psel;
      apb_penable = next_penable;
      apb_pwrite = next_pwrite;
      apb_paddr = next_paddr;
      apb_pwdata = next_pwdata;
      presetn = next_presetn;
    end
  end

  // in scan mode the APB side runs on scan_clk, so the bus follows it
  always @(posedge scan_clk) begin
    #(APB_DRIVE_NS);
    scan_mode = next_scan_mode;
    if (apb_on_scan) begin
      apb_psel = next_psel;
      apb_penable = next_penable;
      apb_pwrite = next_pwrite;
      apb_paddr = next_paddr;
      apb_pwdata = next_pwdata;
      presetn = next_presetn;
    end
  end

  always @(posedge clk_fast) begin
    #(RESET_DRIVE_NS);
    rst_n = next_rst_n;
  end

  // edge counters
  longint cyc = 0;
  real cyc_time = 0.0;
  longint pcyc = 0;

  always @(posedge pclk) pcyc <= pcyc + 1;

  // reset timeline in pclk edges
  longint rst_fall_p = 0;
  longint rst_rise_p = -1000;
  longint preset_fall_p = 0;
  int preset_low_edges = 0;

  real rst_fall_time = 0.0;

  always @(rst_n) begin
    if (rst_n) rst_rise_p = pcyc;
    else begin
      rst_fall_p = pcyc;
      rst_fall_time = $realtime;
    end
  end

  longint preset_rise_p = -1000;

  // seq_clk rising edges, recorded while a test watches them
  bit watch_seq_clk = 0;
  real seq_clk_rises [$];

  always @(posedge seq_clk) if (watch_seq_clk) seq_clk_rises.push_back($realtime);

  always @(presetn) begin
    if (!presetn) preset_fall_p = pcyc;
    else preset_rise_p = pcyc;
  end

  always @(posedge pclk) begin
    if (presetn) preset_low_edges <= 0;
    else preset_low_edges <= preset_low_edges + 1;
  end

  // reset timeline in clk_fast edges
  bit rst_level_seen = 1;
  bit reset_acted = 0;
  longint reset_fall_edge = 0;
  longint reset_rise_edge = -1000;
  bit engine_in_reset = 1;
  bit clocks_running = 0;
  longint vec_base = -1;
  longint dont_care_until = 64'h7FFF_FFFF_FFFF;
  longint engine_resets = 0;

  function automatic bit is_vec_edge(longint n);
    return clocks_running && n >= vec_base && ((n - vec_base) % 4 == 0);
  endfunction

  // model and run state
  wce_model model;
  int state_seen = STOPPED;
  longint state_changes = 0;
  real state_time [$];
  int state_value [$];
  longint last_stop_cycle = -1000;
  longint stop_due_cycle = -1;
  longint stop_accept_cycle = -1;
  longint stop_drain_cycle = -1;
  bit stop_blind = 0;
  bit stop_met_limit = 0;
  longint limit_ready_check = -1;
  longint limit_drain_cycle = -1;
  int limit_stops = 0;
  longint taken_at [int];
  real taken_time [int];
  real stop_accept_time = -1.0;
  real stop_setup_time = -1.0;
  int patterns_done = 0;
  int log_checked = 0;

  function automatic void note_state();
    if (model.state != state_seen) begin
      // STATUS steps through running from armed to draining
      if (state_seen == ARMED && model.state == DRAINING) begin
        state_time.push_back($realtime);
        state_value.push_back(RUNNING);
      end
      state_seen = model.state;
      state_changes++;
      state_time.push_back($realtime);
      state_value.push_back(model.state);
      if (state_time.size() > 64) begin
        void'(state_time.pop_front());
        void'(state_value.pop_front());
      end
      if (model.state == STOPPED) last_stop_cycle = cyc;
    end
    while (model.problem.size() > 0) error(model.problem.pop_front());
  endfunction

  // the model's state at some moment in [from, to]
  function automatic bit state_in_window(int value, real from, real to);
    int earlier = -1;
    for (int i = 0; i < state_time.size(); i++) begin
      if (state_time[i] <= from) earlier = state_value[i];
      else if (state_time[i] <= to && state_value[i] == value) return 1;
    end
    if (earlier < 0) earlier = STOPPED;
    return earlier == value;
  endfunction

  // STATUS timing
  // A flag change at an engine edge is seen from the third pclk edge after
  // the clk_half edge that follows it. The shown run state takes one step at
  // each clk_half edge after the engine's change, and each step is then seen
  // like a flag change. After a dated stop the bench knows both edges of the
  // drain, so every STATUS read is held to draining from the first and to
  // stopped from the second.
  real drain_shown_from = -1.0;
  real stop_shown_from = -1.0;
  int drain_edge_reads [2] = '{0, 0};
  int drain_reads_judged = 0;

  function automatic real cycle_time(longint n);
    return cyc_time + real'(n - cyc) * period_ns;
  endfunction

  function automatic real flag_shown_from(longint change_cycle);
    real copy = cycle_time(change_cycle + 2);
    real pclk_period = 2.0 * PCLK_HALF_NS;
    real first = PCLK_START_NS + pclk_period * $ceil((copy - PCLK_START_NS) / pclk_period + 1.0e-6);
    return first + 2.0 * pclk_period;
  endfunction

  function automatic real state_shown_from(longint change_cycle, int steps);
    return flag_shown_from(change_cycle + 2 * steps);
  endfunction

  // the stop edge; the engine drains from the first clk_vec edge after it for nine clk_vec edges
  function automatic void drain_from_stop(longint stop_edge, bit from_armed);
    longint first_vec = is_vec_edge(stop_edge + 2) ? stop_edge + 2 : stop_edge + 4;
    stop_drain_cycle = first_vec + RESULT_LATENCY;
    drain_shown_from = state_shown_from(first_vec, from_armed ? 2 : 1);
    stop_shown_from = state_shown_from(stop_drain_cycle, 1);
  endfunction

  function automatic void release_status_rule();
    drain_shown_from = -1.0;
    stop_shown_from = -1.0;
  endfunction

  function automatic void judge_status_read(int shown, real setup_time);
    int expected = -1;
    if (stop_shown_from > 0.0 && setup_time > stop_shown_from - 0.5) expected = STOPPED;
    else if (drain_shown_from > 0.0 && setup_time > drain_shown_from - 0.5) expected = DRAINING;
    if (expected < 0) return;
    drain_reads_judged++;
    if (shown != expected)
      error($sformatf("STATUS read set up at %0.1f ns shows run state %0d, expected %0d (draining shown from %0.1f ns, stopped from %0.1f ns)",
                      setup_time, shown, expected, drain_shown_from, stop_shown_from));
    if (shown == expected && setup_time > stop_shown_from - 2.0 * PCLK_HALF_NS - 0.5 && setup_time < stop_shown_from + 0.5)
      drain_edge_reads[setup_time > stop_shown_from - 0.5]++;
  endfunction

  // expected pin outputs
  bit [63:0] sched_drv_fire [32];
  bit [63:0] sched_stb_fire [32];
  bit [1:0] sched_drv_data [32][64];
  bit [5:0] sched_drv_vern [32][64];
  bit [5:0] sched_stb_vern [32][64];
  bit [3:0] sched_stb_code [32][64];
  bit [3:0] judge_code [32][64];
  wce_vector judge_vec [32][64];
  bit [63:0] judge_mask [32];

  bit [63:0] exp_drv_fire = '0;
  bit [63:0] exp_stb_fire = '0;
  bit [127:0] exp_drv_data = {64{2'b10}};
  bit [383:0] exp_drv_vern = '0;
  bit [383:0] exp_stb_vern = '0;

  typedef struct {
    longint cycle;
    wce_vector v;
    int slot;
  } expected_event_t;

  expected_event_t event_q [64][$];
  wce_vector finish_q [$];
  longint events_checked = 0;
  longint strobes_seen = 0;

  // latency figures, per sequencer phase and pin
  int latency_max [2][64];
  int latency_min [2][64];
  longint slot0_cycle [int unsigned];
  realtime slot0_time [int unsigned];

  // device and pin electronics
  localparam int LEVEL_LOW = 0;
  localparam int LEVEL_MID = 1;
  localparam int LEVEL_HIGH = 2;
  localparam int DEVICE_GOOD = 0;
  localparam int DEVICE_RANDOM = 1;
  localparam int DEVICE_STUCK = 2;

  int device_mode [64];
  int device_stuck [64];
  int glitch_rate = 0;
  int level [64];
  int glitch_left [64];
  int glitch_level [64];
  int segment_left [64];
  bit device_window_open [64];
  int device_window_level [64];
  bit all_high [64];
  bit all_low [64];
  bit [3:0] answer_ring [16][64];
  bit [63:0] answer_valid [16];

  // sequencer driver
  localparam int ITEM_BEAT = 0;
  localparam int ITEM_GAP = 1;
  localparam int ITEM_ALIGN = 2;
  localparam int ITEM_MARK = 3;
  localparam int HOOK_NONE = 0;
  localparam int HOOK_RESET = 1;
  localparam int HOOK_WATCH = 2;

  typedef struct {
    int kind;
    bit first;
    bit [97:0] data;
    int flag;
  } item_t;

  item_t item_q [$];
  item_t current;
  bit presenting = 0;
  longint present_cycle = -1;
  longint mark_cycle [int];
  bit ready_prev = 0;
  bit expect_ready_low = 0;
  bit arm_pending = 0;
  bit stop_pending = 0;
  bit stop_draining = 0;
  longint stop_deadline = -1;
  bit arm_applied = 0;
  bit flush_items = 0;
  longint ready_due = -1;
  longint last_beat_cycle = -1;
  longint watch_cycle = -1;
  int reset_hold_cycles = 20;

  function automatic void init_arrays();
    for (int i = 0; i < 32; i++) begin
      sched_drv_fire[i] = 0;
      sched_stb_fire[i] = 0;
      judge_mask[i] = 0;
      for (int p = 0; p < 64; p++) begin
        sched_drv_data[i][p] = 0;
        sched_drv_vern[i][p] = 0;
        sched_stb_vern[i][p] = 0;
        sched_stb_code[i][p] = 0;
        judge_code[i][p] = 0;
        judge_vec[i][p] = null;
      end
    end
    for (int i = 0; i < 16; i++) begin
      answer_valid[i] = 0;
      for (int p = 0; p < 64; p++) answer_ring[i][p] = 0;
    end
    for (int p = 0; p < 64; p++) begin
      device_mode[p] = DEVICE_GOOD;
      device_stuck[p] = LEVEL_LOW;
      level[p] = LEVEL_MID;
      glitch_left[p] = 0;
      glitch_level[p] = LEVEL_MID;
      segment_left[p] = 0;
      device_window_open[p] = 0;
      device_window_level[p] = LEVEL_MID;
      all_high[p] = 1;
      all_low[p] = 1;
      for (int h = 0; h < 2; h++) begin
        latency_max[h][p] = -1;
        latency_min[h][p] = 1000000;
      end
    end
  endfunction

  // engine reset drops everything in flight
  function automatic void engine_reset_effect();
    model.engine_reset();
    engine_resets++;
    for (int i = 0; i < 32; i++) begin
      sched_drv_fire[i] = 0;
      sched_stb_fire[i] = 0;
      judge_mask[i] = 0;
      for (int p = 0; p < 64; p++) begin
        sched_stb_code[i][p] = 0;
        judge_code[i][p] = 0;
        judge_vec[i][p] = null;
      end
    end
    for (int p = 0; p < 64; p++) begin
      event_q[p].delete();
      device_window_open[p] = 0;
    end
    finish_q.delete();
    exp_drv_fire = 0;
    exp_stb_fire = 0;
    exp_drv_data = {64{2'b10}};
    exp_drv_vern = 0;
    exp_stb_vern = 0;
    stop_due_cycle = -1;
    stop_draining = 0;
    stop_drain_cycle = -1;
    release_status_rule();
    limit_ready_check = -1;
    limit_drain_cycle = -1;
    expect_ready_low = 0;
    arm_applied = 0;
    log_checked = 0;
    note_state();
  endfunction

  // events of a vector taken at clk_vec edge E, slot s at E + 13 + s
  function automatic void schedule_vector(wce_vector v);
    int delay = model.cmp_delay;
    for (int s = 0; s < SLOTS; s++) begin
      longint c = v.take_cycle + EVENT_LATENCY + s;
      int i = int'(c % 32);
      int j = int'((c + delay) % 32);
      for (int p = 0; p < 64; p++) begin
        bit any = 0;
        if (v.drive_code[s][p] != 0) begin
          sched_drv_fire[i][p] = 1;
          sched_drv_data[i][p] = 2'(v.drive_code[s][p] - 1);
          sched_drv_vern[i][p] = v.drive_vern[s][p];
          any = 1;
        end
        if (v.strobe_code[s][p] != 0) begin
          sched_stb_fire[i][p] = 1;
          sched_stb_vern[i][p] = v.strobe_vern[s][p];
          sched_stb_code[i][p] = v.strobe_code[s][p];
          judge_mask[j][p] = 1;
          judge_code[j][p] = v.strobe_code[s][p];
          judge_vec[j][p] = v;
          any = 1;
        end
        if (any) begin
          expected_event_t e;
          e.cycle = c;
          e.v = v;
          e.slot = s;
          event_q[p].push_back(e);
        end
      end
    end
    finish_q.push_back(v);
    if (v.last) stop_due_cycle = v.take_cycle + RESULT_LATENCY;
  endfunction

  // device levels for one cycle, given the strobe that the model expects now
  function automatic void device_step(int p, int code);
    int target;
    case (device_mode[p])
      DEVICE_RANDOM: begin
        if (segment_left[p] == 0) begin
          level[p] = int'(level_rnd() % 3);
          segment_left[p] = 1 + int'(level_rnd() % 6);
        end
        segment_left[p]--;
      end
      DEVICE_STUCK: level[p] = device_stuck[p];
      default: begin
        target = device_window_open[p] ? device_window_level[p] : level[p];
        if (code == EV_EDGE_LOW) target = LEVEL_LOW;
        if (code == EV_EDGE_HIGH) target = LEVEL_HIGH;
        if (code == EV_EDGE_MID) target = LEVEL_MID;
        if (glitch_left[p] > 0) begin
          level[p] = glitch_level[p];
          glitch_left[p]--;
        end else if (glitch_rate > 0 && int'(level_rnd() % 65536) < glitch_rate) begin
          glitch_level[p] = (target + 1 + int'(level_rnd() % 2)) % 3;
          glitch_left[p] = int'(level_rnd() % 3);
          level[p] = glitch_level[p];
        end else level[p] = target;
      end
    endcase
    if (code == EV_OPEN_LOW || code == EV_OPEN_HIGH) begin
      device_window_open[p] = 1;
      device_window_level[p] = (code == EV_OPEN_LOW) ? LEVEL_LOW : LEVEL_HIGH;
    end
    if (code == EV_CLOSE) device_window_open[p] = 0;
    all_high[p] &= (level[p] == LEVEL_HIGH);
    all_low[p] &= (level[p] == LEVEL_LOW);
  endfunction

  // answer of the pin electronics to a strobe seen now
  function automatic bit [3:0] pe_answer(int p);
    bit [3:0] answer;
    answer[0] = (level[p] == LEVEL_HIGH);
    answer[1] = (level[p] == LEVEL_LOW);
    answer[2] = all_high[p];
    answer[3] = all_low[p];
    all_high[p] = 1;
    all_low[p] = 1;
    return answer;
  endfunction

  function automatic void idle_inputs();
    seq_valid = 0;
    seq_first = rnd() % 2;
    seq_data = {rnd(), rnd(), rnd(), rnd()};
  endfunction

  // sequencer driver, at the observation of every clk_half edge
  function automatic void driver_step(longint n, bit accepted);
    if (accepted) begin
      bit completed = model.beat(current.first, current.data, present_cycle, n, is_vec_edge(n));
      if (current.flag == HOOK_WATCH) watch_cycle = n;
      if (completed && current.data[97]) begin
        expect_ready_low = 1;
        last_beat_cycle = n;
      end
      presenting = 0;
    end
    if (flush_items) begin
      item_q.delete();
      presenting = 0;
      flush_items = 0;
    end

    if (presenting) return;
    while (item_q.size() > 0) begin
      item_t it = item_q[0];
      case (it.kind)
        ITEM_MARK: begin
          mark_cycle[it.flag] = n;
          void'(item_q.pop_front());
        end
        ITEM_GAP: begin
          void'(item_q.pop_front());
          idle_inputs();
          return;
        end
        ITEM_ALIGN: begin
          if (!seq_ready) begin
            idle_inputs();
            return;
          end
          void'(item_q.pop_front());
          if (is_vec_edge(n) != it.first) begin
            idle_inputs();
            return;
          end
        end
        default: begin
          void'(item_q.pop_front());
          current = it;
          presenting = 1;
          present_cycle = n;
          seq_valid = 1;
          seq_first = it.first;
          seq_data = it.data;
          return;
        end
      endcase
    end
    idle_inputs();
  endfunction

  longint rst_release_cycle = -1;

  function automatic void report_pin_mismatch(longint n);
    int shown = 0;
    for (int p = 0; p < 64 && shown < 4; p++) begin
      bit [1:0] got_data = pe_drv_data[2*p +: 2];
      bit [5:0] got_dv = pe_drv_vern[6*p +: 6];
      bit [5:0] got_sv = pe_stb_vern[6*p +: 6];
      if (pe_drv_fire[p] != exp_drv_fire[p] || got_data != exp_drv_data[2*p +: 2] || got_dv != exp_drv_vern[6*p +: 6]
          || pe_stb_fire[p] != exp_stb_fire[p] || got_sv != exp_stb_vern[6*p +: 6]) begin
        error($sformatf("pe outputs of pin %0d at cycle %0d: expected drv_fire %0d data %0d vern %0d stb_fire %0d vern %0d, got %0d %0d %0d %0d %0d",
                        p, n, exp_drv_fire[p], exp_drv_data[2*p +: 2], exp_drv_vern[6*p +: 6], exp_stb_fire[p],
                        exp_stb_vern[6*p +: 6], pe_drv_fire[p], got_data, got_dv, pe_stb_fire[p], got_sv));
        shown++;
      end
    end
  endfunction

  // one clk_fast edge, seen 1 ns after it
  function automatic void observe(longint n);
    bit half;
    bit expect_half;
    bit half_either;
    bit ready_now;
    bit accepted;
    int i;
    int delay;
    bit entering;
    bit limit_due;
    wce_vector taken;

    // reset pin
    if (rst_n != rst_level_seen) begin
      if (!rst_n) reset_fall_edge = n - 1;
      else reset_rise_edge = n - 1;
      rst_level_seen = rst_n;
    end

    // the engine's outputs take their reset values at the edge that enters reset
    entering = !rst_n && n == reset_fall_edge + 2;

    // divided clocks
    if (rst_n && n == reset_rise_edge + 3) begin
      clocks_running = 1;
      vec_base = n;
    end
    half = seq_clk;
    half_either = 0;
    if (clocks_running) expect_half = ((n - vec_base) % 2 == 0);
    else expect_half = 0;
    if (!rst_n && n == reset_fall_edge + 2) half_either = 1;
    if (reset_acted && !half_either && half != expect_half)
      error($sformatf("seq_clk is %0d after clk_fast edge %0d, expected %0d", half, n, expect_half));
    if (reset_acted && pe_clk != 4'hF) error($sformatf("pe_clk is %b just after a rising clk_fast edge", pe_clk));

    // pin outputs due now
    i = int'(n % 32);
    exp_drv_fire = sched_drv_fire[i];
    exp_stb_fire = sched_stb_fire[i];
    for (int p = 0; p < 64; p++) begin
      if (sched_drv_fire[i][p]) begin
        exp_drv_data[2*p +: 2] = sched_drv_data[i][p];
        exp_drv_vern[6*p +: 6] = sched_drv_vern[i][p];
      end
      if (sched_stb_fire[i][p]) exp_stb_vern[6*p +: 6] = sched_stb_vern[i][p];
      device_step(p, int'(sched_stb_code[i][p]));
      sched_stb_code[i][p] = 0;
    end
    sched_drv_fire[i] = 0;
    sched_stb_fire[i] = 0;
    if (entering) begin
      exp_drv_fire = 0;
      exp_stb_fire = 0;
      exp_drv_data = {64{2'b10}};
      exp_drv_vern = 0;
      exp_stb_vern = 0;
    end
    if (n > dont_care_until) begin
      if (pe_drv_fire != exp_drv_fire || pe_drv_data != exp_drv_data || pe_drv_vern != exp_drv_vern
          || pe_stb_fire != exp_stb_fire || pe_stb_vern != exp_stb_vern)
        report_pin_mismatch(n);
      events_checked += $countones(exp_drv_fire) + $countones(exp_stb_fire);
    end

    // events matched in order for the latency figures
    for (int p = 0; p < 64; p++) begin
      if ((pe_drv_fire[p] || pe_stb_fire[p]) && n > dont_care_until) begin
        if (event_q[p].size() > 0 && event_q[p][0].cycle <= n + 16) begin
          expected_event_t e = event_q[p].pop_front();
          if (e.slot == 0) begin
            int h = e.v.capture_on_vec ? 1 : 0;
            int latency = int'(n - e.v.present_cycle);
            if (latency > latency_max[h][p]) latency_max[h][p] = latency;
            if (latency < latency_min[h][p]) latency_min[h][p] = latency;
            if (!slot0_cycle.exists(e.v.uid)) begin
              slot0_cycle[e.v.uid] = n;
              slot0_time[e.v.uid] = $realtime;
            end
          end
        end
      end
      while (event_q[p].size() > 0 && event_q[p][0].cycle < n - 32) void'(event_q[p].pop_front());
    end

    // answer every strobe seen
    delay = model.cmp_delay;
    if (pe_stb_fire != 0 && n > dont_care_until) begin
      for (int p = 0; p < 64; p++) begin
        if (pe_stb_fire[p]) begin
          int k = int'((n + delay - 1) % 16);
          answer_ring[k][p] = pe_answer(p);
          answer_valid[k][p] = 1;
          strobes_seen++;
        end
      end
    end

    // compare with the bits sampled at this edge
    if (judge_mask[i] != 0) begin
      for (int p = 0; p < 64; p++) begin
        if (judge_mask[i][p]) begin
          model.judge(p, judge_vec[i][p], int'(judge_code[i][p]), pe_cmp[4*p +: 4]);
          judge_vec[i][p] = null;
          judge_code[i][p] = 0;
        end
      end
      judge_mask[i] = 0;
    end

    // The stop edge of a stop command is the clk_half edge before seq_ready
    // falls. Vectors up to that edge stand. The beat of that edge has been
    // paired already, and the beat of this edge is dropped unpaired.
    if (half && reset_acted && stop_pending && stop_accept_cycle < 0 && ready_prev && !seq_ready && n != limit_ready_check) begin
      if (seq_valid && !current.first && current.data[97] && model.held_valid) stop_blind = 1;
      else begin
        stop_accept_cycle = n - 2;
        stop_accept_time = $realtime - OBSERVE_NS - 2.0 * period_ns;
        expect_ready_low = 1;
        drain_from_stop(n - 2, model.state == ARMED);
        model.stop();
        note_state();
      end
    end

    // counted eight clk_vec cycles after the take, done at nine
    limit_due = 0;
    foreach (finish_q[k]) begin
      if (finish_q[k].take_cycle + COUNT_LATENCY > n) break;
      if (!finish_q[k].counted && model.count(finish_q[k])) limit_due = 1;
    end
    while (finish_q.size() > 0 && finish_q[0].take_cycle + RESULT_LATENCY <= n) begin
      wce_vector v = finish_q.pop_front();
      model.finish(v);
      if (v.last) begin
        patterns_done++;
        stop_due_cycle = -1;
      end
    end
    note_state();

    if (n == stop_drain_cycle) begin
      stop_drain_cycle = -1;
      if (finish_q.size() > 0) error($sformatf("bench: taken vectors still in flight at the end of a stop's drain (cycle %0d)", n));
      if (model.state == DRAINING) model.drained();
      note_state();
    end

    // a stop that could not be dated drains what was taken
    if (stop_draining && finish_q.size() == 0 && n > stop_deadline) begin
      stop_draining = 0;
      if (model.state == DRAINING) model.drained();
      note_state();
    end

    // vector register
    taken = null;
    if (is_vec_edge(n) && !engine_in_reset) begin
      bit idle;
      taken = model.vector_edge(n, idle);
      if (taken != null) begin
        if (taken.number == 0) for (int p = 0; p < 64; p++) device_window_open[p] = 0;
        taken_at[taken.number] = n;
        taken_time[taken.number] = $realtime - OBSERVE_NS;
        schedule_vector(taken);
      end
      note_state();
    end

    if (n == limit_drain_cycle) begin
      limit_drain_cycle = -1;
      stop_due_cycle = -1;
      if (model.state == DRAINING) model.drained();
      note_state();
    end

    // sequencer port
    if (clear_last_flag) begin
      seq_data[97] = 0;
      clear_last_flag = 0;
    end
    ready_now = seq_ready;
    if (half && reset_acted) begin
      accepted = seq_valid && ready_prev;

      if (stop_pending && stop_accept_cycle < 0 && !ready_now && (model.state == ARMED || model.state == RUNNING)) stop_blind = 1;
      if (stop_pending && n == limit_ready_check) stop_met_limit = 1;
      driver_step(n, accepted);
      note_state();
    end

    // A limit stop takes its count edge as the stop edge of a stop command,
    // after the vector register and the beat of that edge. A last vector taken
    // there ends the run as usual.
    if (limit_due) begin
      model.limit_stop(n);
      limit_stops++;
      limit_ready_check = n + 2;
      if (taken == null || !taken.last) begin
        limit_drain_cycle = n + LIMIT_DRAIN;
        stop_due_cycle = n + LIMIT_DRAIN;
        drain_shown_from = state_shown_from(n + 4, 1);
        stop_shown_from = state_shown_from(limit_drain_cycle, 1);
      end
      note_state();
    end
    if (reset_acted && clocks_running && !half && !entering && ready_now != ready_prev)
      error($sformatf("seq_ready changed at clk_fast edge %0d, which is not a clk_half edge", n));
    if (reset_acted && expect_ready_low && ready_now)
      error_once("ready after close", $sformatf("seq_ready is high at cycle %0d after the port closed (last beat at %0d) and before the next arm",
                                                n, last_beat_cycle));
    if (reset_acted && n > reset_fall_edge + 2 && (!rst_n || engine_in_reset) && ready_now)
      error($sformatf("seq_ready is high at cycle %0d while the engine is in reset", n));
    if (ready_now && !ready_prev && reset_acted) begin
      if (!arm_pending && !arm_applied)
        error($sformatf("seq_ready rose at cycle %0d without an arm command", n));
      else if (arm_pending && !arm_applied && model.state == STOPPED) begin
        model.arm();
        arm_applied = 1;
        note_state();
      end
    end
    if (!ready_now && ready_prev && reset_acted && !expect_ready_low && !stop_pending && n != limit_ready_check
        && !(n >= reset_fall_edge + 1 && reset_fall_edge > reset_rise_edge)) begin
      if (n == model.limit_edge)
        error($sformatf("seq_ready fell at the fail limit's count edge %0d, expected at the next clk_half edge", n));
      else error($sformatf("seq_ready fell at cycle %0d before the last beat of the pattern", n));
    end
    if (half && reset_acted && n == limit_ready_check) begin
      if (ready_now && ready_prev)
        error($sformatf("seq_ready still high at cycle %0d, the clk_half edge after the fail limit's count edge", n));
      limit_ready_check = -1;
      expect_ready_low = 1;
    end
    if (ready_now) ready_due = -1;
    if (ready_due >= 0 && n > ready_due) begin
      error($sformatf("seq_ready still low 4 clk_half cycles after the arm completed (cycle %0d)", n));
      ready_due = -1;
    end
    ready_prev = ready_now;

    // rst_n falls once this first beat is sure to be taken at the next edge
    if (!half && presenting && current.flag == HOOK_RESET && ready_now && rst_n && clocks_running) begin
      current.flag = HOOK_NONE;
      next_rst_n = 0;
      rst_release_cycle = n + reset_hold_cycles;
      rst_rise_due = $realtime - OBSERVE_NS + real'(reset_hold_cycles) * period_ns + RESET_DRIVE_NS;
    end
    if (n == rst_release_cycle) begin
      next_rst_n = 1;
      rst_release_cycle = -1;
    end

    // engine reset enters two cycles after rst_n falls and leaves two after it rises
    if (!rst_n && n == reset_fall_edge + 2) begin
      engine_in_reset = 1;
      clocks_running = 0;
      if (!reset_acted) dont_care_until = n + 3;
      else if (dont_care_until < n + 1) dont_care_until = n + 1;
      reset_acted = 1;
      engine_reset_effect();
    end
    if (rst_n && n == reset_rise_edge + 2) engine_in_reset = 0;
  endfunction

  // main clk_fast processes
  initial begin
    forever begin
      @(posedge clk_fast);
      cyc = cyc + 1;
      cyc_time = $realtime;
      #(OBSERVE_NS);
      if (!finished) observe(cyc);
    end
  end

  // comparator answers, 3 ns after the edge before the sampling edge
  initial begin
    forever begin
      bit [255:0] noise;
      int k;
      @(posedge clk_fast);
      #(CMP_INPUT_NS);
      k = int'(cyc % 16);
      for (int w = 0; w < 8; w++) noise[32*w +: 32] = rnd();
      for (int p = 0; p < 64; p++)
        if (answer_valid[k][p]) noise[4*p +: 4] = answer_ring[k][p];
      answer_valid[k] = 0;
      pe_cmp = noise;
    end
  end

  initial begin
    forever begin
      @(negedge clk_fast);
      #(OBSERVE_NS);
      if (reset_acted && !finished && pe_clk != 4'h0) error($sformatf("pe_clk is %b while clk_fast is low", pe_clk));
    end
  end

  class bench_tasks;

  // apb master
  typedef struct {
    bit [31:0] data;
    bit err;
    int waits;
    bit aborted;
    longint setup_p;
    longint done_p;
    longint setup_cycle;
    longint done_cycle;
    real setup_time;
    real done_time;
    int state_setup;
    int state_done;
    longint changes_setup;
    longint changes_done;
    int unsigned vec_count_setup;
    int unsigned vec_count_done;
    longint resets_setup;
    longint resets_done;
    bit cut;
    longint hold_p;
    longint release_p;
  } apb_result_t;

  real apb_free_at = -1.0;
  bit apb_back_to_back = 0;
  longint apb_accesses = 0;

  // A cut planned for the next transfer. presetn falls in the cycle that
  // raises apb_psel (cut_fall -1) or after the setup edge and cut_fall more
  // edges, and stays low for cut_low edges. With cut_drop above 0 the bench
  // drops apb_psel once presetn has been low for that many edges.
  int cut_fall = -2;
  int cut_low = 4;
  int cut_drop = 0;

  // edges from setup to completion of uncut engine accesses, by kind
  int span_min [string];
  int span_max [string];
  apb_result_t cut_result;
  int unsigned rise_vec_count = 0;

  // with start_now the access is set up at once, which must be less than APB_DRIVE_NS after a pclk edge
  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata, output apb_result_t r,
                            input bit start_now = 0);
    int fall;
    int low;
    int drop;
    r.data = 0;
    r.err = 0;
    r.waits = 0;
    r.aborted = 0;
    r.cut = 0;
    r.hold_p = -1;
    r.release_p = -1;
    fall = cut_fall;
    low = cut_low;
    drop = cut_drop;
    cut_fall = -2;
    cut_drop = 0;
    if (!(start_now || (apb_back_to_back && $realtime == apb_free_at))) begin
      @(posedge pclk);
      #(APB_STAGE_NS);
    end
    if (fall >= -1)
      fork
        begin
          repeat (fall + 1) @(posedge pclk);
          if (fall >= 0) #(APB_STAGE_NS);
          pulse_presetn_now(low);
        end
      join_none
    next_psel = 1;
    next_penable = 0;
    next_pwrite = write;
    next_paddr = address;
    next_pwdata = write ? wdata : rnd();
    r.state_setup = model.state;
    r.changes_setup = state_changes;
    r.vec_count_setup = model.vec_count;
    r.resets_setup = engine_resets;
    @(posedge pclk);
    r.setup_time = $realtime;
    r.setup_cycle = cyc;
    #(APB_STAGE_NS);
    r.setup_p = pcyc;
    next_penable = 1;
    forever begin
      @(negedge pclk);
      if (apb_pready) break;
      r.waits++;
      if (!r.cut && preset_low_edges >= 2 && preset_fall_p >= r.setup_p - 1) begin
        r.cut = 1;
        r.hold_p = pcyc;
      end
      if (drop > 0 && r.cut && preset_low_edges >= drop) begin
        r.aborted = 1;
        break;
      end
      if (r.waits > 3000) begin
        error($sformatf("apb access to 0x%04h: no apb_pready after 3000 pclk cycles", address));
        r.aborted = 1;
        break;
      end
    end
    if (r.aborted) begin
      next_psel = 0;
      next_penable = 0;
      apb_free_at = -1.0;
      if (fall >= -1) begin
        cut_result = r;
        note($sformatf("cut %s of 0x%04h: presetn low %0d edges from %0d, apb_psel dropped", write ? "write" : "read", address,
                       low, fall));
      end
      return;
    end
    r.data = apb_prdata;
    r.err = apb_pslverr;
    if (!write && address[15:2] == A_STATUS[15:2] && !r.err) judge_status_read(int'(r.data[1:0]), r.setup_time);
    @(posedge pclk);
    r.done_time = $realtime;
    r.done_cycle = cyc;
    #(APB_STAGE_NS);
    r.done_p = pcyc;
    if (r.cut) r.release_p = preset_rise_p + 2;
    else if (presetn && preset_low_edges == 0 && preset_rise_p < r.setup_p - 3 && engine_kind(write, address) != ""
             && engine_gate(r) == MUST_OK) begin
      string kind = engine_kind(write, address, wdata);
      int span = int'(r.done_p - r.setup_p);
      if (!span_min.exists(kind) || span < span_min[kind]) span_min[kind] = span;
      if (!span_max.exists(kind) || span > span_max[kind]) span_max[kind] = span;
    end
    r.state_done = model.state;
    r.changes_done = state_changes;
    r.vec_count_done = model.vec_count;
    r.resets_done = engine_resets;
    next_psel = 0;
    next_penable = 0;
    apb_free_at = $realtime;
    apb_accesses++;
    if (fall >= -1) begin
      cut_result = r;
      note($sformatf("cut %s of 0x%04h: presetn low %0d edges from %0d, ended at %0.1f ns with pslverr %0d after %0d wait states",
                     write ? "write" : "read", address, low, fall, r.done_time, r.err, r.waits));
    end
  endtask

  // engine accesses by kind, empty for the APB side's own
  function automatic string engine_kind(bit write, bit [15:0] address, bit [31:0] wdata = 0);
    if (address[15:8] == A_FAIL_COUNT[15:8]) return write ? "" : "FAIL_COUNT read";
    case (address[15:2])
      A_CTRL[15:2]: return write ? $sformatf("CTRL write %0d", wdata[2:0]) : "";
      A_TBL_CMD[15:2]: return write ? $sformatf("TBL_CMD write %0d", wdata[1:0]) : "";
      A_CMP_DELAY[15:2]: return write ? "CMP_DELAY write" : "CMP_DELAY read";
      A_FAIL_LIMIT[15:2]: return write ? "FAIL_LIMIT write" : "FAIL_LIMIT read";
      A_VEC_COUNT[15:2]: return write ? "" : "VEC_COUNT read";
      A_UNDERRUN_VEC[15:2]: return write ? "" : "UNDERRUN_VEC read";
      A_FAIL_VECTORS[15:2]: return write ? "" : "FAIL_VECTORS read";
      default: return "";
    endcase
  endfunction

  // the reset rules for an access that needs the engine
  // refused when it ends from the second pclk edge after rst_n falls to the second after it rises
  function automatic int engine_gate(apb_result_t r);
    bit low = rst_fall_p > rst_rise_p;
    if (r.done_p >= rst_fall_p + 2 && (low || r.done_p <= rst_rise_p + 2)) return MUST_ERR;
    if (!low && r.setup_p >= rst_rise_p + 6) return MUST_OK;
    return EITHER;
  endfunction

  // the run-state rule for table access, arm, clear and compare-delay writes
  function automatic int stopped_gate(apb_result_t r);
    real margin = 4.0 * period_ns;
    bit stop_soon = stop_due_cycle >= 0 && stop_due_cycle - r.done_cycle <= 4;
    if (!state_in_window(STOPPED, r.setup_time - margin, r.done_time) && !stop_soon) return MUST_ERR;
    if (r.state_setup == STOPPED && r.state_done == STOPPED && r.changes_setup == r.changes_done
        && r.setup_cycle - last_stop_cycle > 4) return MUST_OK;
    return EITHER;
  endfunction

  function automatic int combine(int first, int second);
    if (first == MUST_ERR || second == MUST_ERR) return MUST_ERR;
    if (first == EITHER || second == EITHER) return EITHER;
    return MUST_OK;
  endfunction

  function automatic bit outcome_ok(string what, apb_result_t r, int expected);
    if (expected == MUST_OK && r.err) begin
      error($sformatf("%s: apb_pslverr, expected success", what));
      return 0;
    end
    if (expected == MUST_ERR && !r.err) begin
      error($sformatf("%s: success, expected apb_pslverr", what));
      return 0;
    end
    return !r.err;
  endfunction

  // registers on the apb side
  task automatic reg_write(bit [15:0] address, bit [31:0] value, input bit start_now = 0);
    apb_result_t r;
    apb_access(1, address, value, r, start_now);
    if (r.aborted) return;
    if (r.err) error($sformatf("write of 0x%08h to 0x%04h: apb_pslverr", value, address));
    if (r.waits != 0 && presetn && preset_low_edges == 0)
      error_once($sformatf("waits %0h", address), $sformatf("write to apb-side register 0x%04h took %0d wait states, expected none", address, r.waits));
  endtask

  task automatic reg_read(bit [15:0] address, output bit [31:0] value, input bit start_now = 0);
    apb_result_t r;
    apb_access(0, address, 0, r, start_now);
    value = r.data;
    if (r.aborted) return;
    if (r.err) error($sformatf("read of apb-side register 0x%04h: apb_pslverr", address));
    if (r.waits != 0 && !start_now)
      error_once($sformatf("waits %0h", address), $sformatf("read of apb-side register 0x%04h took %0d wait states, expected none", address, r.waits));
  endtask

  // table registers
  bit [31:0] shadow_addr = 0;
  bit [31:0] shadow_data0 = 0;
  bit [31:0] shadow_data1 = 0;

  task automatic set_table_registers(bit [11:0] address, bit [ENTRY_BITS-1:0] data);
    if (shadow_addr != {20'b0, address}) reg_write(A_TBL_ADDR, {20'b0, address});
    shadow_addr = {20'b0, address};
    if (shadow_data0 != data[31:0]) reg_write(A_TBL_DATA0, data[31:0]);
    shadow_data0 = data[31:0];
    if (shadow_data1 != 32'(data[ENTRY_BITS-1:32])) reg_write(A_TBL_DATA1, 32'(data[ENTRY_BITS-1:32]));
    shadow_data1 = 32'(data[ENTRY_BITS-1:32]);
  endtask

  task automatic table_write(bit [11:0] address, bit [ENTRY_BITS-1:0] data, output bit done);
    apb_result_t r;
    int expected;
    set_table_registers(address, data);
    apb_access(1, A_TBL_CMD, 1, r);
    done = 0;
    if (r.aborted) return;
    expected = combine(engine_gate(r), stopped_gate(r));
    done = outcome_ok($sformatf("table write of 0x%03h in state %0d", address, r.state_done), r, expected);
    if (done) model.write_entry(address, data);
  endtask

  task automatic table_read(bit [11:0] address, output bit [ENTRY_BITS-1:0] data, output bit done, input bit compare = 1);
    apb_result_t r;
    bit [31:0] d0;
    bit [31:0] d1;
    int expected;
    if (shadow_addr != {20'b0, address}) reg_write(A_TBL_ADDR, {20'b0, address});
    shadow_addr = {20'b0, address};
    apb_access(1, A_TBL_CMD, 2, r);
    done = 0;
    data = 0;
    if (r.aborted) return;
    expected = combine(engine_gate(r), stopped_gate(r));
    done = outcome_ok($sformatf("table read of 0x%03h in state %0d", address, r.state_done), r, expected);
    reg_read(A_TBL_DATA0, d0);
    reg_read(A_TBL_DATA1, d1);
    data = {d1[ENTRY_BITS-33:0], d0};
    if (done) begin
      if (compare && model.entry_known(address) && data != model.read_entry(address))
        error($sformatf("table read of 0x%03h: expected 0x%015h, got 0x%015h", address, model.read_entry(address), data));
      if (d1[31:ENTRY_BITS-32] != 0) error($sformatf("TBL_DATA1 reads 0x%08h after a table read, bits above the entry set", d1));
      shadow_data0 = d0;
      shadow_data1 = d1;
    end else if (d0 != shadow_data0 || d1 != shadow_data1)
      error($sformatf("refused table read changed TBL_DATA: 0x%08h 0x%08h, expected 0x%08h 0x%08h",
                      d1, d0, shadow_data1, shadow_data0));
  endtask

  task automatic check_table_entry(bit [11:0] address, string what);
    bit [ENTRY_BITS-1:0] data;
    bit done;
    table_read(address, data, done);
    if (!done) error($sformatf("%s: table read of 0x%03h refused while stopped", what, address));
  endtask

  // engine accesses
  task automatic engine_read(bit [15:0] address, output bit [31:0] value, output bit served, output apb_result_t r,
                             input bit start_now = 0);
    apb_access(0, address, 0, r, start_now);
    value = r.data;
    served = 0;
    if (r.aborted) return;
    served = outcome_ok($sformatf("engine read of 0x%04h", address), r, engine_gate(r));
    if (!served && r.data != 0) error($sformatf("refused read of 0x%04h returned 0x%08h", address, r.data));
  endtask

  task automatic check_cmp_delay(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_CMP_DELAY, value, served, r);
    if (served && value != model.cmp_delay)
      error($sformatf("%s: CMP_DELAY reads %0d, expected %0d", what, value, model.cmp_delay));
  endtask

  task automatic write_cmp_delay(int value, output bit done);
    apb_result_t r;
    int expected;
    apb_access(1, A_CMP_DELAY, value, r);
    done = 0;
    if (r.aborted) return;
    expected = combine(engine_gate(r), stopped_gate(r));
    if (value < 2 || value > 9) expected = MUST_ERR;
    done = outcome_ok($sformatf("CMP_DELAY write of %0d in state %0d", value, r.state_done), r, expected);
    if (done) model.cmp_delay = value;
  endtask

  bit limit_checks = 0;

  task automatic write_fail_limit(bit [31:0] value, output bit done);
    apb_result_t r;
    int expected;
    apb_access(1, A_FAIL_LIMIT, value, r);
    done = 0;
    if (r.aborted) return;
    expected = combine(engine_gate(r), stopped_gate(r));
    if (value[31:16] != 0) expected = MUST_ERR;
    done = outcome_ok($sformatf("FAIL_LIMIT write of 0x%08h in state %0d", value, r.state_done), r, expected);
    if (done) model.fail_limit = value[15:0];
  endtask

  task automatic set_fail_limit(int value);
    bit done;
    write_fail_limit(value, done);
    if (!done) error($sformatf("FAIL_LIMIT write of %0d refused while stopped", value));
  endtask

  task automatic check_fail_limit(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_FAIL_LIMIT, value, served, r);
    if (served && value != model.fail_limit)
      error($sformatf("%s: FAIL_LIMIT reads 0x%08h, expected %0d", what, value, model.fail_limit));
  endtask

  task automatic check_fail_vectors(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_FAIL_VECTORS, value, served, r);
    if (served && value != model.fail_vectors)
      error($sformatf("%s: FAIL_VECTORS reads 0x%08h, expected %0d", what, value, model.fail_vectors));
  endtask

  task automatic arm(output bit done);
    apb_result_t r;
    int expected;
    taken_at.delete();
    taken_time.delete();
    release_status_rule();
    expect_ready_low = 0;
    arm_pending = 1;
    arm_applied = 0;
    apb_access(1, A_CTRL, 1, r);
    done = 0;
    if (r.aborted) begin
      arm_pending = 0;
      return;
    end
    expected = combine(engine_gate(r), stopped_gate(r));
    if (arm_applied) expected = MUST_OK;
    done = outcome_ok($sformatf("arm in state %0d", r.state_setup), r, expected);
    if (done && !arm_applied) begin
      if (model.state == STOPPED) begin
        model.arm();
        arm_applied = 1;
        note_state();
        ready_due = cyc + 8;
      end
    end
    if (!done && arm_applied) error("arm refused with apb_pslverr, but seq_ready rose");
    arm_pending = 0;
  endtask

  task automatic arm_expect(int expected);
    bit done;
    int state_then = model.state;
    if (expected == MUST_ERR) begin
      apb_result_t r;
      apb_access(1, A_CTRL, 1, r);
      void'(outcome_ok($sformatf("arm in state %0d", state_then), r, combine(expected, stopped_gate(r))));
      return;
    end
    arm(done);
    if (!done) error("arm refused while stopped");
  endtask

  task automatic clear_log(output bit done);
    apb_result_t r;
    int expected;
    apb_access(1, A_CTRL, 2, r);
    done = 0;
    if (r.aborted) return;
    expected = combine(engine_gate(r), stopped_gate(r));
    done = outcome_ok($sformatf("clear in state %0d", r.state_done), r, expected);
    if (done) begin
      model.clear();
      log_checked = 0;
    end
  endtask

  // The edge where seq_ready falls tells when the engine took the stop. While
  // seq_ready is low in a run, after a last beat or just after an arm, it
  // cannot, and either outcome is accepted. So is either outcome for a stop
  // pending when a limit stop drops seq_ready, which the engine may have taken
  // at the count edge itself or after it.
  task automatic stop_run(output bit done);
    apb_result_t r;
    int expected;
    int state_setup = model.state;
    stop_pending = 1;
    stop_accept_cycle = -1;
    stop_blind = 0;
    stop_met_limit = 0;
    apb_access(1, A_CTRL, 4, r);
    done = 0;
    stop_pending = 0;
    stop_setup_time = r.setup_time;
    if (r.aborted) return;
    if (stop_accept_cycle >= 0) expected = MUST_OK;
    else if (stop_blind || stop_met_limit) expected = EITHER;
    else expected = MUST_ERR;
    expected = combine(engine_gate(r), expected);
    done = outcome_ok($sformatf("stop in state %0d", state_setup), r, expected);
    if (!done && (state_setup == ARMED || state_setup == RUNNING) && r.changes_setup == r.changes_done
        && r.resets_setup == r.resets_done && expected != MUST_OK)
      error($sformatf("stop in state %0d: refused while the run went on", state_setup));
    if (done && stop_accept_cycle < 0 && stop_blind) begin
      model.stop();
      note_state();
      expect_ready_low = 1;
      stop_draining = 1;
      stop_deadline = r.done_cycle + RESULT_LATENCY + 16;
    end
  endtask

  task automatic ctrl_refused(bit [31:0] value, string what);
    apb_result_t r;
    apb_access(1, A_CTRL, value, r);
    void'(outcome_ok(what, r, combine(engine_gate(r), MUST_ERR)));
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_fast);
  endtask

  task automatic wait_pclk(int n);
    repeat (n) @(posedge pclk);
    #(APB_STAGE_NS);
  endtask

  // resets driven by the tests
  // rst_n falls and rises RESET_DRIVE_NS after the edges
  task automatic pulse_rst(int cycles);
    @(posedge clk_fast);
    next_rst_n = 0;
    rst_rise_due = $realtime + real'(cycles) * period_ns + RESET_DRIVE_NS;
    repeat (cycles) @(posedge clk_fast);
    next_rst_n = 1;
  endtask

  // the last pclk edge before rst_n rises, where an access is set up for the first cycle after
  task automatic wait_before_rst_rise();
    @(posedge pclk);
    while ($realtime + 2.0 * PCLK_HALF_NS <= rst_rise_due) @(posedge pclk);
  endtask

  task automatic pulse_presetn(int edges);
    @(posedge pclk);
    #(APB_STAGE_NS);
    pulse_presetn_now(edges);
  endtask

  // presetn low for the given number of pclk edges, called less than APB_DRIVE_NS after an edge
  task automatic pulse_presetn_now(int edges);
    next_presetn = 0;
    repeat (edges) @(posedge pclk);
    #(APB_STAGE_NS);
    next_presetn = 1;
    rise_vec_count = model.vec_count;
    shadow_addr = 0;
    shadow_data0 = 0;
    shadow_data1 = 0;
  endtask

  // status
  task automatic read_status(output bit [31:0] value);
    apb_result_t r;
    apb_access(0, A_STATUS, 0, r);
    value = r.data;
    if (r.aborted) return;
    if (r.err) error("STATUS read: apb_pslverr");
    if (r.waits != 0) error_once("waits 4", $sformatf("STATUS read took %0d wait states, expected none", r.waits));
    if (stop_draining && value[1:0] == STOPPED) begin
      if (finish_q.size() > 0) error("STATUS shows stopped after a stop while taken vectors are still in flight");
      stop_draining = 0;
      model.drained();
      note_state();
      return;
    end
    if (stop_draining && value[1:0] == DRAINING) return;
    if (!state_in_window(int'(value[1:0]), r.setup_time - 100.0, r.done_time))
      error($sformatf("STATUS run state %0d, but the model was not in it during the read's last 100 ns", value[1:0]));
  endtask

  // Two STATUS reads around the edge from which a drain's end is shown,
  // either one edge before it and one after, or two edges before it and at
  // it, whichever side has been read less. A transfer takes two edges, so it
  // takes two drains to read both sides.
  task automatic drain_edge_pair();
    apb_result_t r;
    real first;
    int at_edge = drain_edge_reads[1] <= drain_edge_reads[0];
    if (stop_shown_from < 0.0) return;
    first = stop_shown_from - 2.0 * PCLK_HALF_NS * real'(1 + at_edge);
    if ($realtime > first - 2.0 * PCLK_HALF_NS - 0.5) return;
    while ($realtime < first - 2.0 * PCLK_HALF_NS - 0.5) @(posedge pclk);
    #(APB_STAGE_NS);
    apb_access(0, A_STATUS, 0, r, 1);
    apb_access(0, A_STATUS, 0, r, 1);
  endtask

  // reads at both sides of the edge from which the end of a drain is shown
  task automatic drain_reads_seen(string what, bit both = 1);
    note($sformatf("%s: %0d STATUS reads judged against a drain, %0d one edge before its end was shown, %0d at that edge",
                   what, drain_reads_judged, drain_edge_reads[0], drain_edge_reads[1]));
    if (drain_edge_reads[1] == 0 || (both && drain_edge_reads[0] == 0))
      error($sformatf("%s: STATUS was not read at both sides of the edge that shows a drain's end", what));
  endtask

  task automatic wait_stopped(string what, int poll_limit = 5000);
    bit [31:0] status;
    int polls = 0;
    drain_edge_pair();
    do begin
      read_status(status);
      polls++;
      if (polls > poll_limit) begin
        error($sformatf("%s: engine did not return to stopped (STATUS 0x%02h, model state %0d, %0d items queued, presenting %0d)",
                        what, status[7:0], model.state, item_q.size(), presenting));
        return;
      end
    end while (status[1:0] != 0 || model.state != STOPPED);
  endtask

  // results of the patterns so far
  task automatic check_log(string what, bit read_all);
    bit [31:0] value;
    apb_result_t r;
    int count;
    int first_word;
    reg_read(A_LOG_COUNT, value);
    count = model.log_count();
    if (value != count) error($sformatf("%s: LOG_COUNT %0d, expected %0d", what, value, count));
    first_word = read_all ? 0 : 2 * log_checked;
    for (int w = first_word; w < 2 * count; w++) begin
      apb_access(0, A_LOG + 16'(4 * w), 0, r);
      if (r.err) error($sformatf("%s: log word %0d (record %0d) read gave apb_pslverr", what, w, w / 2));
      else if (r.data != model.log_word(w))
        error($sformatf("%s: log word %0d (record %0d, %s) is 0x%08h, expected 0x%08h", what, w, w / 2,
                        (w / 2) % 2 == 0 ? "header" : "mask", r.data, model.log_word(w)));
      if (r.waits != 1) error_once("waits log", $sformatf("%s: log read took %0d wait states, expected 1", what, r.waits));
    end
    log_checked = count;
    if (count < LOG_RECORDS) begin
      apb_access(0, A_LOG + 16'(8 * count), 0, r);
      if (!r.err || r.data != 0)
        error($sformatf("%s: read of record %0d at LOG_COUNT gave pslverr %0d data 0x%08h, expected apb_pslverr and 0",
                        what, count, r.err, r.data));
    end
  endtask

  task automatic check_counters(string what, int first = 0, int last = 63);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    for (int p = first; p <= last; p++) begin
      engine_read(A_FAIL_COUNT + 16'(4 * p), value, served, r);
      if (!served) continue;
      if (value != model.fail_count[p])
        error($sformatf("%s: FAIL_COUNT of pin %0d is %0d, expected %0d", what, p, value, model.fail_count[p]));
    end
  endtask

  task automatic check_results(string what, bit all_counters = 1, bit read_log = 1);
    bit [31:0] status;
    bit [31:0] value;
    bit served;
    apb_result_t r;
    bit [8:0] expected;
    wait_stopped(what);
    wait_pclk(8);
    read_status(status);
    expected = model.status_flags();
    if (status[5:0] != expected[5:0])
      error($sformatf("%s: STATUS flags %06b (conflict overflow framing underrun state), expected %06b",
                      what, status[5:0], expected[5:0]));
    if (status[8] != expected[8]) error($sformatf("%s: STATUS fail-limit flag %0d, expected %0d", what, status[8], expected[8]));
    if (status[7:6] != 2'b10) error($sformatf("%s: STATUS bits 7:6 are %02b while stopped, expected 10", what, status[7:6]));
    engine_read(A_VEC_COUNT, value, served, r);
    if (served && value != model.vec_count)
      error($sformatf("%s: VEC_COUNT %0d, expected %0d", what, value, model.vec_count));
    engine_read(A_UNDERRUN_VEC, value, served, r);
    if (served && value != model.underrun_vec)
      error($sformatf("%s: UNDERRUN_VEC %0d, expected %0d", what, value, model.underrun_vec));
    check_cmp_delay(what);
    if (limit_checks) begin
      check_fail_limit(what);
      check_fail_vectors(what);
    end
    if (all_counters) check_counters(what);
    if (read_log) check_log(what, 0);
    else begin
      reg_read(A_LOG_COUNT, value);
      if (value != model.log_count()) error($sformatf("%s: LOG_COUNT %0d, expected %0d", what, value, model.log_count()));
      log_checked = model.log_count();
    end
  endtask

  // reads while running give the engine's value at the read
  task automatic check_vec_count_running(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_VEC_COUNT, value, served, r);
    if (!served) return;
    if (r.resets_setup != r.resets_done) return;
    if (value < r.vec_count_setup || value > r.vec_count_done)
      error($sformatf("%s: VEC_COUNT %0d while running, expected %0d to %0d", what, value, r.vec_count_setup, r.vec_count_done));
  endtask

  task automatic check_fail_count_running(string what, int p);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    int unsigned low;
    int unsigned high;
    low = model.fail_count[p];
    engine_read(A_FAIL_COUNT + 16'(4 * p), value, served, r);
    if (!served) return;
    high = model.fail_count[p];
    foreach (finish_q[k]) if (finish_q[k].take_cycle + 26 <= cyc && finish_q[k].fail_mask[p]) high++;
    if (value < low || value > high)
      error($sformatf("%s: FAIL_COUNT of pin %0d is %0d while running, expected %0d to %0d", what, p, value, low, high));
  endtask

  // vectors
  function automatic void push_vector_chars(bit [2:0] chars [64], bit [2:0] timeset, bit last, int hook = HOOK_NONE);
    item_t first_beat;
    item_t second_beat;
    bit [95:0] low;
    bit [95:0] high;
    for (int p = 0; p < 32; p++) begin
      low[3*p +: 3] = chars[p];
      high[3*p +: 3] = chars[p + 32];
    end
    first_beat.kind = ITEM_BEAT;
    first_beat.first = 1;
    first_beat.data = {timeset[2:1], low};
    first_beat.flag = hook;
    second_beat.kind = ITEM_BEAT;
    second_beat.first = 0;
    second_beat.data = {last, timeset[0], high};
    second_beat.flag = HOOK_NONE;
    item_q.push_back(first_beat);
    item_q.push_back(second_beat);
  endfunction

  function automatic void push_beat(bit first, bit [97:0] data);
    item_t it;
    it.kind = ITEM_BEAT;
    it.first = first;
    it.data = data;
    it.flag = HOOK_NONE;
    item_q.push_back(it);
  endfunction

  function automatic void push_gap(int beats = 1);
    item_t it;
    it.kind = ITEM_GAP;
    it.first = 0;
    it.data = 0;
    it.flag = 0;
    repeat (beats) item_q.push_back(it);
  endfunction

  function automatic void push_align(bit capture_on_vec);
    item_t it;
    it.kind = ITEM_ALIGN;
    it.first = capture_on_vec;
    it.data = 0;
    it.flag = 0;
    item_q.push_back(it);
  endfunction

  function automatic void push_mark(int id);
    item_t it;
    it.kind = ITEM_MARK;
    it.first = 0;
    it.data = 0;
    it.flag = id;
    item_q.push_back(it);
  endfunction

  int pattern_timesets [$];
  int pattern_characters = 8;

  function automatic void push_random_vector(bit last, int hook = HOOK_NONE);
    bit [2:0] chars [64];
    bit [2:0] timeset;
    for (int p = 0; p < 64; p++) chars[p] = 3'(rnd() % pattern_characters);
    timeset = 3'(pattern_timesets[rnd() % pattern_timesets.size()]);
    push_vector_chars(chars, timeset, last, hook);
  endfunction

  // a pattern of n vectors, with a one-beat stall before each vector listed in gaps
  function automatic void push_pattern(int n, int gaps [$], int hook_at);
    for (int k = 0; k < n; k++) begin
      foreach (gaps[g]) if (gaps[g] == k) push_gap(1);
      push_random_vector(k == n - 1, k == hook_at ? HOOK_RESET : HOOK_NONE);
    end
  endfunction

  task automatic wait_patterns(int count, int timeout_cycles = 200000);
    longint start = cyc;
    while (patterns_done < count) begin
      @(posedge clk_fast);
      if (cyc - start > timeout_cycles) begin
        error($sformatf("pattern %0d did not finish within %0d cycles", count, timeout_cycles));
        return;
      end
    end
  endtask

  // tables
  localparam int PROFILE_WORKLOAD = 0;
  localparam int PROFILE_MIXED = 1;

  function automatic int random_code();
    int pick = int'(rnd() % 100);
    if (pick < 18) return EV_NONE;
    if (pick < 20) return 10 + int'(rnd() % 6);
    if (pick < 62) return EV_DRIVE_LOW + int'(rnd() % 3);
    if (pick < 86) return EV_EDGE_LOW + int'(rnd() % 3);
    if (pick < 93) return EV_OPEN_LOW + int'(rnd() % 2);
    return EV_CLOSE;
  endfunction

  // the workload gives generator g slot g, so it has no conflicts and few windows
  function automatic int workload_code(int g);
    int pick = int'(rnd() % 1000);
    if (g == 0) return (pick < 500) ? EV_DRIVE_LOW + int'(rnd() % 3) : EV_EDGE_LOW + int'(rnd() % 3);
    if (g >= SLOTS) return (pick < 500) ? EV_NONE : 10 + int'(rnd() % 6);
    if (pick < 100) return EV_NONE;
    if (pick < 550) return EV_DRIVE_LOW + int'(rnd() % 3);
    if (pick < 950) return EV_EDGE_LOW + int'(rnd() % 3);
    if (pick < 953) return EV_OPEN_LOW + int'(rnd() % 2);
    return EV_CLOSE;
  endfunction

  function automatic bit [ENTRY_BITS-1:0] random_entry(int profile);
    bit [ENTRY_BITS-1:0] e;
    for (int g = 0; g < TG; g++) begin
      int code = random_code();
      int slot = int'(rnd() % 4);
      if (profile == PROFILE_WORKLOAD) begin
        code = workload_code(g);
        slot = g % SLOTS;
      end
      e[12*g +: 4] = 4'(code);
      e[12*g + 4 +: 2] = 2'(slot);
      e[12*g + 6 +: 6] = 6'(rnd());
    end
    return e;
  endfunction

  function automatic bit [ENTRY_BITS-1:0] make_entry(int code0, int slot0, int code1 = 0, int slot1 = 0, int code2 = 0,
                                                     int slot2 = 0, int code3 = 0, int slot3 = 0, int code4 = 0, int slot4 = 0);
    bit [ENTRY_BITS-1:0] e;
    int codes [5] = '{code0, code1, code2, code3, code4};
    int slots [5] = '{slot0, slot1, slot2, slot3, slot4};
    for (int g = 0; g < TG; g++) begin
      e[12*g +: 4] = 4'(codes[g]);
      e[12*g + 4 +: 2] = 2'(slots[g]);
      e[12*g + 6 +: 6] = 6'(rnd());
    end
    return e;
  endfunction

  // Loads chain their transfers back to back. The flag is set and cleared around
  // each write, because the simulator applies a clear that follows a loop of
  // timed calls before the loop runs.
  task automatic load_table(int pin, int timeset, int character, bit [ENTRY_BITS-1:0] data);
    bit done;
    apb_back_to_back = 1;
    table_write(table_address(pin, timeset, character), data, done);
    apb_back_to_back = 0;
    if (!done) error($sformatf("table write of pin %0d set %0d character %0d refused while stopped", pin, timeset, character));
  endtask

  task automatic load_random_tables(int timesets [$], int profile);
    foreach (timesets[t])
      for (int p = 0; p < 64; p++)
        for (int c = 0; c < pattern_characters; c++) load_table(p, timesets[t], c, random_entry(profile));
  endtask

  // bring-up
  task automatic start_bench();
    init_arrays();
    model = new();

    // both resets start high, so that their synchronizers see a falling edge
    wait_cycles(4);
    fork
      pulse_rst(24);
      begin
        wait_pclk(1);
        pulse_presetn_now(6);
      end
    join
    wait_pclk(8);
  endtask

  task automatic set_delay(int value);
    bit done;
    write_cmp_delay(value, done);
    if (!done) error($sformatf("CMP_DELAY write of %0d refused while stopped", value));
  endtask

  task automatic run_pattern(string what, int n, int gaps [$], int align, bit all_counters, bit read_log);
    int target = patterns_done + 1;
    bit done;
    if (align >= 0) push_align(align);
    push_pattern(n, gaps, -1);
    arm(done);
    if (!done) error($sformatf("%s: arm refused while stopped", what));
    wait_patterns(target, 8 * n + 20000);
    check_results(what, all_counters, read_log);
  endtask

  // tests
  int no_gaps [$];

  task automatic test_workload();
    int gaps [$];
    int target;
    bit done;
    int latency_largest;
    int spread_largest;
    real cycles_per_vector;
    int unsigned first_uid;
    glitch_rate = 6;
    pattern_timesets = '{0, 5};
    load_random_tables(pattern_timesets, PROFILE_WORKLOAD);
    set_delay(5);
    $display("FIGURE traffic_start_ns %0.1f", $realtime);

    // second beats taken at clk_vec edges, then moved to the other phase by a gap
    target = patterns_done + 1;
    first_uid = model.next_uid;
    push_align(1);
    gaps = '{900};
    push_pattern(1400, gaps, -1);
    arm(done);
    if (!done) error("workload: arm refused");
    wait_cycles(400);
    check_vec_count_running("workload");
    check_fail_count_running("workload", 7);
    check_fail_count_running("workload", 40);
    wait_patterns(target, 20000);
    if (slot0_cycle.exists(first_uid + 100) && slot0_cycle.exists(first_uid + 850)) begin
      cycles_per_vector = real'(slot0_cycle[first_uid + 850] - slot0_cycle[first_uid + 100]) / 750.0;
      $display("FIGURE cycles_per_vector %0.2f", cycles_per_vector);
      $display("FIGURE sustained_start_ns %0.1f", slot0_time[first_uid + 100]);
      $display("FIGURE sustained_end_ns %0.1f", slot0_time[first_uid + 850]);
      if (cycles_per_vector != 4.0) error($sformatf("sustained rate is %0.3f cycles per vector, expected 4", cycles_per_vector));
    end else error("workload: no slot-0 events to measure the vector rate");

    // a second pattern offered at once
    target = patterns_done + 1;
    push_align(0);
    push_pattern(600, no_gaps, -1);
    arm(done);
    if (!done) error("workload: second arm refused");
    wait_patterns(target, 20000);
    $display("FIGURE traffic_end_ns %0.1f", $realtime);
    check_results("workload");

    latency_largest = -1;
    spread_largest = -1;
    for (int h = 0; h < 2; h++) begin
      int high = -1;
      int low = 1000000;
      for (int p = 0; p < 64; p++) begin
        if (latency_max[h][p] < 0) error($sformatf("workload: no slot-0 event on pin %0d in sequencer phase %0d", p, h));
        if (latency_max[h][p] > high) high = latency_max[h][p];
        if (latency_min[h][p] < low) low = latency_min[h][p];
      end
      if (high > latency_largest) latency_largest = high;
      if (high - low > spread_largest) spread_largest = high - low;
      if (high != (h ? 19 : 17) || low != high)
        error($sformatf("workload: latency in phase %0d is %0d to %0d cycles, expected %0d", h, low, high, h ? 19 : 17));
    end
    $display("FIGURE vector_latency_cycles %0d", latency_largest);
    $display("FIGURE latency_spread_cycles %0d", spread_largest);
    note($sformatf("workload: %0d vectors, %0d failing, %0d strobes judged, %0d failed, %0d with conflicts, log %0d records",
                   model.next_uid, model.failing_vectors, model.strobes_judged, model.strobes_failed, model.conflicts_seen,
                   model.log_count()));
  endtask

  // an engine access whose setup phase is the first pclk edge after rst_n rises
  task automatic access_after_rst(string what, bit [15:0] address = A_CMP_DELAY, int reset_value = 4);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    @(negedge rst_n);
    wait_before_rst_rise();
    engine_read(address, value, served, r, 1);
    if (served && value != reset_value)
      error($sformatf("%s: register 0x%04h reads %0d after rst_n, expected %0d", what, address, value, reset_value));
    if (r.setup_p != rst_rise_p + 1)
      error($sformatf("%s: access did not start in the first pclk cycle after rst_n (setup edge %0d at %0.1f ns, rst_n rose after edge %0d, due %0.1f ns)",
                      what, r.setup_p, r.setup_time, rst_rise_p, rst_rise_due));
    if (!seq_ready && presenting && current.first) note($sformatf("%s: a first beat offered after rst_n, held by seq_ready", what));
    if (!seq_ready && presenting && !current.first) note($sformatf("%s: a second beat offered after rst_n, held by seq_ready", what));
  endtask

  task automatic test_engine_reset();
    int target;
    bit done;
    pattern_timesets = '{3};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 200;
    set_delay(6);

    // rst_n at a random point of a running pattern
    target = patterns_done + 1;
    push_pattern(300, no_gaps, -1);
    arm(done);
    wait_cycles(400 + rnd_range(0, 7));
    fork
      pulse_rst(20);
      access_after_rst("rst_n in traffic");
    join
    if (!presenting) error("engine_reset: no beat offered across the reset");
    check_results("after rst_n");
    arm(done);
    if (!done) error("arm refused after rst_n");
    wait_patterns(target, 5000);
    check_results("run after rst_n without reloading tables");

    // rst_n between the two beats of a vector
    target = patterns_done + 1;
    push_pattern(200, no_gaps, 120);
    arm(done);
    fork
      access_after_rst("rst_n between beats");
    join
    wait_cycles(40);
    if (!presenting || current.first) error("engine_reset: the second beat of the vector is not waiting after the reset");
    if (seq_ready) error("engine_reset: seq_ready high after rst_n");
    check_results("between-beats reset");
    set_delay(3);
    arm(done);
    wait_patterns(target, 5000);
    check_results("run after between-beats reset");
    if (!model.framing) error("engine_reset: the model did not see the lone second beat");

    // a table write under way when rst_n falls is refused, and done or not
    begin
      apb_result_t r;
      bit [11:0] address = table_address(44, 3, 6);
      bit [ENTRY_BITS-1:0] old_entry = model.read_entry(address);
      bit [ENTRY_BITS-1:0] new_entry = random_entry(PROFILE_MIXED);
      bit [ENTRY_BITS-1:0] data;
      set_table_registers(address, new_entry);
      fork
        apb_access(1, A_TBL_CMD, 1, r);
        begin
          @(posedge apb_psel);
          pulse_rst(20);
        end
      join
      void'(outcome_ok("table write cut by rst_n", r, engine_gate(r)));
      wait_pclk(8);
      table_read(address, data, done, 0);
      if (data == new_entry) model.write_entry(address, new_entry);
      else if (data != old_entry)
        error($sformatf("engine_reset: entry 0x%03h is 0x%015h after a write cut by rst_n, expected 0x%015h or 0x%015h",
                        address, data, old_entry, new_entry));
      if (data == new_entry) note($sformatf("engine_reset: table write cut by rst_n gave pslverr %0d, entry written", r.err));
      else note($sformatf("engine_reset: table write cut by rst_n gave pslverr %0d, entry unchanged", r.err));
      check_results("table write cut by rst_n", 0, 1);
    end

    // the framing flag stays until rst_n
    run_pattern("framing flag kept", 40, no_gaps, -1, 0, 1);
    pulse_rst(20);
    wait_pclk(8);
    check_results("second reset", 0, 1);
  endtask

  // An engine read cut by rst_n, the fall swept over its wait states and its
  // reply. A read that ends without apb_pslverr must end by the third pclk edge
  // after the fall and return the value from before the reset. A refused table
  // read leaves TBL_DATA0 and TBL_DATA1 as they were.
  localparam int CUT_READ_REPLY_EDGES = 3;
  localparam int CUT_READ_DELAY = 7;
  localparam bit [31:0] CUT_READ_LOW = 32'hA5A5_1234;

  task automatic reset_cut_read(bit of_table, bit [11:0] address, bit [ENTRY_BITS-1:0] entry, int offset, int lead,
                                ref int served_after, ref int refused);
    apb_result_t r;
    bit [31:0] d0;
    bit [31:0] d1;
    bit [ENTRY_BITS-1:0] data;
    string what;
    real setup_time;

    if (of_table) set_table_registers(address, 0);
    else set_delay(CUT_READ_DELAY);
    wait_pclk(lead);
    fork
      if (of_table) apb_access(1, A_TBL_CMD, 2, r);
      else apb_access(0, A_CMP_DELAY, 0, r);
      begin
        @(posedge apb_psel);
        @(posedge pclk);
        setup_time = $realtime;
        repeat (offset) @(posedge clk_fast);
        pulse_rst(20);
      end
    join
    what = $sformatf("%s cut by rst_n %0.1f ns after its setup edge", of_table ? "table read" : "CMP_DELAY read",
                     rst_fall_time - setup_time);
    if (of_table) begin
      reg_read(A_TBL_DATA0, d0);
      reg_read(A_TBL_DATA1, d1);
      data = {d1[ENTRY_BITS-33:0], d0};
      shadow_data0 = d0;
      shadow_data1 = d1;
    end
    if (!r.err) begin
      if (r.done_p > rst_fall_p + CUT_READ_REPLY_EDGES)
        error($sformatf("%s: ended without apb_pslverr at pclk edge %0d after the fall", what, r.done_p - rst_fall_p));
      if (of_table && data != entry)
        error($sformatf("%s: ended without apb_pslverr, TBL_DATA holds 0x%015h, expected the entry 0x%015h", what, data,
                        entry));
      if (!of_table && r.data != CUT_READ_DELAY)
        error($sformatf("%s: ended without apb_pslverr and read %0d, expected %0d", what, r.data, CUT_READ_DELAY));
      if (r.done_p > rst_fall_p) served_after++;
    end else begin
      refused++;
      if (r.data != 0) error($sformatf("%s: apb_pslverr with read data 0x%08h", what, r.data));
      if (of_table && data != 0) error($sformatf("%s: apb_pslverr, TBL_DATA changed to 0x%015h", what, data));
    end
    wait_pclk(10);
  endtask

  task automatic test_engine_reset_reply();
    bit [11:0] address = table_address(21, 2, 5);
    bit [ENTRY_BITS-1:0] entry = random_entry(PROFILE_MIXED);
    bit done;
    int served_after [2] = '{0, 0};
    int refused [2] = '{0, 0};
    entry[31:0] = CUT_READ_LOW;
    table_write(address, entry, done);
    if (!done) error("engine_reset_reply: of_table write refused while stopped");

    // each offset from the three phases of pclk against clk_fast
    for (int of_table = 0; of_table < 2; of_table++)
      for (int lead = 0; lead < 3; lead++)
        for (int offset = 0; offset < 24; offset++)
          reset_cut_read(of_table, address, entry, offset, lead, served_after[of_table], refused[of_table]);
    for (int of_table = 0; of_table < 2; of_table++) begin
      note($sformatf("engine_reset_reply: %s reads cut by rst_n: %0d served after the fall, %0d refused",
                     of_table ? "table" : "CMP_DELAY", served_after[of_table], refused[of_table]));
      if (served_after[of_table] == 0 || refused[of_table] == 0)
        error($sformatf("engine_reset_reply: the sweep of %s reads missed an outcome", of_table ? "table" : "CMP_DELAY"));
    end
    check_results("reads cut by rst_n", 0, 1);
  endtask

  // rst_n aimed at each clk_fast edge of a clk_vec period, with the engine
  // stopped and with a run armed. seq_clk must not rise from the edge where
  // the engine enters reset until the first edge after it leaves reset.
  task automatic test_engine_reset_clocks();
    bit done;
    int checked = 0;
    for (int armed = 0; armed < 2; armed++)
      for (int phase = 0; phase < 4; phase++) begin
        real fall_edge;
        real rise_edge;
        real entry_edge;
        real restart_edge;
        int restarts = 0;
        if (armed) begin
          arm(done);
          if (!done) error("engine_reset_clocks: arm refused while stopped");
          wait_cycles(8);
        end
        seq_clk_rises.delete();
        watch_seq_clk = 1;
        @(posedge seq_clk);
        repeat (phase) @(posedge clk_fast);
        fall_edge = $realtime + period_ns;
        rise_edge = fall_edge + 20.0 * period_ns;
        pulse_rst(20);
        entry_edge = fall_edge + 2.0 * period_ns;
        restart_edge = rise_edge + 3.0 * period_ns;
        wait_cycles(8);
        watch_seq_clk = 0;
        foreach (seq_clk_rises[k]) begin
          real t = seq_clk_rises[k];
          if (t > entry_edge - period_ns / 2.0 && t < restart_edge - period_ns / 2.0)
            error($sformatf("engine_reset_clocks: seq_clk rose at %0.1f ns, %0.1f clk_fast cycles after the edge where the engine entered reset (phase %0d, armed %0d)",
                            t, (t - entry_edge) / period_ns, phase, armed));
          if (t > restart_edge - period_ns / 2.0 && t < restart_edge + period_ns / 2.0) restarts++;
        end
        if (restarts != 1)
          error($sformatf("engine_reset_clocks: seq_clk did not rise at the first edge after the reset (phase %0d, armed %0d)",
                          phase, armed));
        if (seq_ready) error($sformatf("engine_reset_clocks: seq_ready high after rst_n (phase %0d, armed %0d)", phase, armed));
        checked++;
        wait_pclk(10);
      end
    note($sformatf("engine_reset_clocks: %0d resets aimed at the divider phases", checked));
    check_results("resets aimed at the divider phases", 0, 1);
  endtask

  // transfers cut by presetn
  localparam int CUT_TABLE_WRITE = 0;
  localparam int CUT_TABLE_READ = 1;
  localparam int CUT_ARM = 2;
  localparam int CUT_CLEAR = 3;
  localparam int CUT_STOP = 4;
  localparam int CUT_DELAY_WRITE = 5;
  localparam int CUT_LIMIT_WRITE = 6;
  localparam int CUT_READ = 7;

  bit [ENTRY_BITS-1:0] entry_zero = '0;
  int cuts_held = 0;
  int spans_judged = 0;
  int cuts_dropped_in_reset = 0;

  function automatic void plan_cut(int fall, int low, int drop = 0);
    cut_fall = fall;
    cut_low = low;
    cut_drop = drop;
  endfunction

  function automatic bit [31:0] engine_value(bit [15:0] address);
    if (address[15:8] == A_FAIL_COUNT[15:8]) return model.fail_count[address[7:2]];
    case (address)
      A_CMP_DELAY: return model.cmp_delay;
      A_VEC_COUNT: return model.vec_count;
      A_UNDERRUN_VEC: return model.underrun_vec;
      A_FAIL_LIMIT: return model.fail_limit;
      A_FAIL_VECTORS: return model.fail_vectors;
      default: return 0;
    endcase
  endfunction

  // A transfer held through the reset ends with the reply of its one access.
  // A second access would be decoded at the first edge after the reset and
  // need a whole handshake, so the transfer must end before that could.
  function automatic void held_through(string what, apb_result_t r, string kind);
    if (!r.cut) begin
      error($sformatf("%s: presetn did not take hold before the transfer ended (%0d wait states)", what, r.waits));
      return;
    end
    cuts_held++;
    if (!span_min.exists(kind)) begin
      error($sformatf("%s: no uncut %s to compare with", what, kind));
      return;
    end
    if (r.setup_p + span_max[kind] >= r.release_p + 1 + span_min[kind]) return;
    spans_judged++;
    if (r.done_p >= r.release_p + 1 + span_min[kind])
      error($sformatf("%s: ended %0d pclk edges after the reset, where a %s of its own takes %0d, so it was served again",
                      what, r.done_p - r.release_p, kind, span_min[kind]));
  endfunction

  task automatic check_cleared(string what, bit data_loaded = 0);
    bit [31:0] value;
    reg_read(A_TBL_ADDR, value);
    if (value != 0) error($sformatf("%s: TBL_ADDR reads 0x%0h after presetn, expected 0", what, value));
    if (data_loaded) return;
    reg_read(A_TBL_DATA0, value);
    if (value != 0) error($sformatf("%s: TBL_DATA0 reads 0x%0h after presetn, expected 0", what, value));
    reg_read(A_TBL_DATA1, value);
    if (value != 0) error($sformatf("%s: TBL_DATA1 reads 0x%0h after presetn, expected 0", what, value));
  endtask

  // Entry 0, CMP_DELAY and FAIL_LIMIT are set again after a mismatch, so
  // that each case is judged on its own.
  task automatic check_entry_zero(string what);
    bit [ENTRY_BITS-1:0] data;
    bit done;
    table_read(12'h000, data, done, 0);
    if (!done || data == entry_zero) return;
    error($sformatf("%s: entry 0x000 is 0x%015h, expected 0x%015h", what, data, entry_zero));
    load_table(0, 0, 0, entry_zero);
  endtask

  task automatic check_delay_kept(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_CMP_DELAY, value, served, r);
    if (!served || value == model.cmp_delay) return;
    error($sformatf("%s: CMP_DELAY reads %0d, expected %0d", what, value, model.cmp_delay));
    set_delay(model.cmp_delay);
  endtask

  task automatic check_limit_kept(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    engine_read(A_FAIL_LIMIT, value, served, r);
    if (!served || value == model.fail_limit) return;
    error($sformatf("%s: FAIL_LIMIT reads %0d, expected %0d", what, value, model.fail_limit));
    set_fail_limit(model.fail_limit);
  endtask

  // a loaded entry of the pattern's timing set, away from entry 0
  function automatic bit [11:0] cut_target();
    return table_address(rnd_range(1, 63), pattern_timesets[0], rnd_range(0, pattern_characters - 1));
  endfunction

  function automatic int other_delay();
    int value = rnd_range(2, 9);
    if (value == model.cmp_delay) value = (value == 9) ? 2 : value + 1;
    return value;
  endfunction

  // Transfers back to back keep apb_psel high between them, so only the end
  // of each transfer clears what the APB side keeps of it.
  task automatic back_to_back_writes(string what);
    apb_result_t first;
    apb_result_t second;
    apb_result_t read;
    int value = other_delay();
    int next = (value == 9) ? 2 : value + 1;
    if (next == model.cmp_delay) next = (next == 9) ? 2 : next + 1;
    apb_back_to_back = 1;
    apb_access(1, A_CMP_DELAY, value, first);
    apb_access(1, A_CMP_DELAY, next, second);
    apb_access(0, A_CMP_DELAY, 0, read);
    apb_back_to_back = 0;
    if (second.setup_p != first.done_p + 1 || read.setup_p != second.done_p + 1)
      error($sformatf("%s: the transfers were not back to back (setup edges %0d and %0d after ends %0d and %0d)", what,
                      second.setup_p, read.setup_p, first.done_p, second.done_p));
    if (first.err || second.err) error($sformatf("%s: apb_pslverr %0d and %0d, expected success", what, first.err, second.err));
    else model.cmp_delay = next;
    if (read.err || read.data != model.cmp_delay)
      error($sformatf("%s: CMP_DELAY reads %0d with pslverr %0d, expected %0d", what, read.data, read.err, model.cmp_delay));
  endtask

  // uncut accesses of every kind, whose spans the cut ones are held to
  task automatic calibrate_spans();
    bit done;
    bit [31:0] value;
    bit served;
    apb_result_t r;
    bit [ENTRY_BITS-1:0] data;
    bit [11:0] target;
    for (int k = 0; k < 2; k++) begin
      target = cut_target();
      table_write(target, random_entry(PROFILE_MIXED), done);
      table_read(target, data, done);
      write_cmp_delay(other_delay(), done);
      write_fail_limit(0, done);
      check_cmp_delay("spans");
      check_fail_limit("spans");
      check_fail_vectors("spans");
      engine_read(A_VEC_COUNT, value, served, r);
      engine_read(A_UNDERRUN_VEC, value, served, r);
      engine_read(A_FAIL_COUNT + 16'(4 * rnd_range(0, 63)), value, served, r);
      clear_log(done);
      arm(done);
      wait_pclk(2);
      stop_run(done);
      wait_stopped("spans");
    end
  endtask

  // one engine access cut by presetn with apb_psel held high through the reset
  task automatic cut_held(string what, int kind, int fall, int low, bit [15:0] address = A_CMP_DELAY);
    apb_result_t r;
    bit done;
    bit served;
    bit [31:0] value;
    bit [11:0] target;
    bit [ENTRY_BITS-1:0] data;
    int count;
    case (kind)
      CUT_TABLE_WRITE: begin
        target = cut_target();
        data = random_entry(PROFILE_MIXED);
        if (data == model.read_entry(target)) data = ~data;
        set_table_registers(target, data);
        plan_cut(fall, low);
        table_write(target, data, done);
        held_through(what, cut_result, "TBL_CMD write 1");
        check_cleared(what);
        check_table_entry(target, what);
        check_entry_zero(what);
      end
      CUT_TABLE_READ: begin
        target = cut_target();
        if (shadow_addr != {20'b0, target}) reg_write(A_TBL_ADDR, {20'b0, target});
        shadow_addr = {20'b0, target};
        plan_cut(fall, low);
        table_read(target, data, done);
        if (!done) error($sformatf("%s: refused while stopped", what));
        held_through(what, cut_result, "TBL_CMD write 2");
        check_cleared(what, 1);
      end
      CUT_ARM: begin
        count = model.arms;
        plan_cut(fall, low);
        arm(done);
        held_through(what, cut_result, "CTRL write 1");
        if (model.arms != count + 1) error($sformatf("%s: the engine was armed %0d times", what, model.arms - count));
        read_status(value);
        if (value[1:0] != ARMED) error($sformatf("%s: STATUS run state %0d, expected armed", what, value[1:0]));
        stop_run(done);
        if (!done) error($sformatf("%s: stop refused after the arm", what));
        wait_stopped(what);
      end
      CUT_STOP: begin
        arm(done);
        if (!done) error($sformatf("%s: arm refused while stopped", what));
        wait_pclk(4);
        count = model.stops;
        plan_cut(fall, low);
        stop_run(done);
        held_through(what, cut_result, "CTRL write 4");
        if (model.stops != count + 1) error($sformatf("%s: the run was stopped %0d times", what, model.stops - count));
        wait_stopped(what);
      end
      CUT_CLEAR: begin
        if (model.log_count() == 0) run_pattern($sformatf("%s, records to clear", what), 40, no_gaps, -1, 0, 0);
        if (model.log_count() == 0) error($sformatf("%s: the log is empty before the clear", what));
        plan_cut(fall, low);
        clear_log(done);
        held_through(what, cut_result, "CTRL write 2");
        check_results(what, 0, 1);
        check_counters(what, 0, 3);
      end
      CUT_DELAY_WRITE: begin
        plan_cut(fall, low);
        write_cmp_delay(other_delay(), done);
        held_through(what, cut_result, "CMP_DELAY write");
        check_delay_kept(what);
      end
      CUT_LIMIT_WRITE: begin
        plan_cut(fall, low);
        write_fail_limit(rnd_range(1000, 65535), done);
        held_through(what, cut_result, "FAIL_LIMIT write");
        check_limit_kept(what);
      end
      default: begin
        plan_cut(fall, low);
        engine_read(address, value, served, r);
        held_through(what, r, engine_kind(0, address));
        if (served && value != engine_value(address))
          error($sformatf("%s: reads 0x%08h, expected 0x%08h", what, value, engine_value(address)));
      end
    endcase
  endtask

  // VEC_COUNT read cut by presetn while the run goes on: the value of the one access
  task automatic cut_count_running(string what, int fall, int low);
    apb_result_t r;
    bit done;
    bit served;
    bit [31:0] value;
    int target = patterns_done + 1;
    push_pattern(160, no_gaps, -1);
    arm(done);
    if (!done) error($sformatf("%s: arm refused while stopped", what));
    wait_cycles(200);
    plan_cut(fall, low);
    engine_read(A_VEC_COUNT, value, served, r);
    held_through(what, r, "VEC_COUNT read");
    if (served && (value < r.vec_count_setup || value > rise_vec_count))
      error($sformatf("%s: VEC_COUNT %0d, expected %0d to %0d, the count before presetn rose", what, value, r.vec_count_setup,
                      rise_vec_count));
    wait_patterns(target, 5000);
    check_results(what, 0, 0);
  endtask

  // An access set up while the run is on is refused at its one access. The
  // run ends while presetn is still low, so an access issued again after
  // that would be accepted.
  task automatic cut_refused_running(string what, int kind);
    apb_result_t r;
    bit done;
    bit [31:0] value;
    bit [11:0] target = cut_target();
    bit [ENTRY_BITS-1:0] data = random_entry(PROFILE_MIXED);
    int pattern = patterns_done + 1;
    int n = 40;
    int count = model.arms;
    int records;
    longint judged_by;
    bit [15:0] address;
    bit [31:0] wdata;
    string kind_name;
    if (data == model.read_entry(target)) data = ~data;
    case (kind)
      CUT_TABLE_WRITE: {address, wdata} = {A_TBL_CMD, 32'd1};
      CUT_ARM: {address, wdata} = {A_CTRL, 32'd1};
      CUT_CLEAR: {address, wdata} = {A_CTRL, 32'd2};
      CUT_DELAY_WRITE: {address, wdata} = {A_CMP_DELAY, 32'(other_delay())};
      default: {address, wdata} = {A_FAIL_LIMIT, 32'(rnd_range(1000, 65535))};
    endcase
    kind_name = engine_kind(1, address, wdata);
    if (!span_max.exists(kind_name)) begin
      error($sformatf("%s: no uncut %s to compare with", what, kind_name));
      return;
    end
    if (kind == CUT_TABLE_WRITE) set_table_registers(target, data);
    push_pattern(n, no_gaps, -1);
    arm(done);
    if (!done) error($sformatf("%s: arm refused while stopped", what));
    while (model.vec_count < n - 2 && model.state != STOPPED) @(posedge clk_fast);
    count = model.arms;
    if (kind == CUT_ARM) begin
      arm_pending = 1;
      arm_applied = 0;
    end
    plan_cut(-1, 24);
    apb_access(1, address, wdata, r);
    arm_pending = 0;
    wait_patterns(pattern, 5000);
    judged_by = r.setup_cycle + longint'($ceil(real'(span_max[kind_name] + 1) * 2.0 * PCLK_HALF_NS / period_ns));
    if (last_stop_cycle <= judged_by)
      error($sformatf("%s: the run ended at cycle %0d, before the access set up at cycle %0d was sure to be judged",
                      what, last_stop_cycle, r.setup_cycle));
    if (r.done_cycle <= last_stop_cycle) note($sformatf("%s: the transfer ended before the run did", what));
    if (!r.cut) error($sformatf("%s: presetn did not take hold before the transfer ended", what));
    if (!r.err) error($sformatf("%s: success, expected apb_pslverr from its one access while the run was on", what));
    records = model.log_count();
    check_results(what, 0, 0);
    case (kind)
      CUT_TABLE_WRITE: begin
        check_cleared(what);
        check_table_entry(target, what);
        check_entry_zero(what);
      end
      CUT_ARM: if (model.arms != count) error($sformatf("%s: the engine was armed after the run", what));
      CUT_CLEAR: if (records == 0) error($sformatf("%s: no records that a clear would empty", what));
      CUT_DELAY_WRITE: check_delay_kept(what);
      default: check_limit_kept(what);
    endcase
  endtask

  // apb_psel dropped in the reset: the access is served once and its reply
  // dropped, and the next transfer, begun in the reset, is a new one
  task automatic cut_dropped(string what, int kind, int fall, int low, int drop);
    apb_result_t r;
    apb_result_t next;
    bit served;
    bit [31:0] value;
    bit [11:0] target = cut_target();
    bit [ENTRY_BITS-1:0] data = random_entry(PROFILE_MIXED);
    int delay = other_delay();
    if (data == model.read_entry(target)) data = ~data;
    case (kind)
      CUT_TABLE_WRITE: begin
        set_table_registers(target, data);
        plan_cut(fall, low, drop);
        apb_access(1, A_TBL_CMD, 1, r);
      end
      CUT_TABLE_READ: begin
        if (shadow_addr != {20'b0, target}) reg_write(A_TBL_ADDR, {20'b0, target});
        shadow_addr = {20'b0, target};
        plan_cut(fall, low, drop);
        apb_access(1, A_TBL_CMD, 2, r);
      end
      default: begin
        plan_cut(fall, low, drop);
        apb_access(1, A_CMP_DELAY, delay, r);
      end
    endcase
    if (!r.aborted) begin
      error($sformatf("%s: the transfer ended before apb_psel was dropped", what));
      return;
    end
    if (kind == CUT_TABLE_WRITE) model.write_entry(target, data);
    if (kind == CUT_DELAY_WRITE) model.cmp_delay = delay;
    wait_pclk(1);
    if (!presetn) cuts_dropped_in_reset++;
    engine_read(A_CMP_DELAY, value, served, next);
    if (!served || value != model.cmp_delay)
      error($sformatf("%s: the next transfer gave pslverr %0d data 0x%08h, expected CMP_DELAY %0d", what, next.err, value,
                      model.cmp_delay));
    check_cleared(what);
    if (kind == CUT_TABLE_WRITE) begin
      check_table_entry(target, what);
      check_entry_zero(what);
    end
  endtask

  // A table write dropped in a reset leaves its handshake under way, the
  // longest there is. The next access, set up in the first cycle after that
  // reset, waits for it, and presetn takes hold again before it is issued.
  task automatic cut_waiting(string what, int kind);
    apb_result_t first;
    apb_result_t r;
    bit [11:0] target = cut_target();
    bit [ENTRY_BITS-1:0] data = random_entry(PROFILE_MIXED);
    int delay = other_delay();
    if (data == model.read_entry(target)) data = ~data;
    set_table_registers(target, data);
    plan_cut(-1, 4, 2);
    apb_access(1, A_TBL_CMD, 1, first);
    if (!first.aborted) begin
      error($sformatf("%s: the first transfer ended before apb_psel was dropped", what));
      return;
    end
    model.write_entry(target, data);

    wait (presetn === 1'b1);
    repeat (2) @(posedge pclk);
    #(APB_STAGE_NS);
    plan_cut(-1, 4);
    if (kind == CUT_TABLE_WRITE) apb_access(1, A_TBL_CMD, 1, r, 1);
    else apb_access(1, A_CMP_DELAY, delay, r, 1);
    if (!r.cut || first.setup_p + span_min["TBL_CMD write 1"] <= r.hold_p + 1)
      error($sformatf("%s: presetn took hold at edge %0d, where the table write set up at edge %0d may have ended (%0d edges)",
                      what, r.hold_p, first.setup_p, span_min["TBL_CMD write 1"]));
    if (cut_outcome(1, 0, 0) == CUT_REFUSED && !r.err)
      error($sformatf("%s: success, expected apb_pslverr, because the access waited and was never issued", what));
    check_cleared(what);
    check_table_entry(target, what);
    check_entry_zero(what);
    if (kind == CUT_DELAY_WRITE) check_delay_kept(what);
  endtask

  // rst_n falls after the access is issued and rises while presetn is still low
  task automatic cut_engine_reset(string what, int kind);
    apb_result_t r;
    bit [11:0] target = cut_target();
    bit [ENTRY_BITS-1:0] old_entry = model.read_entry(target);
    bit [ENTRY_BITS-1:0] data = random_entry(PROFILE_MIXED);
    bit [ENTRY_BITS-1:0] found;
    bit done;
    if (data == old_entry) data = ~data;
    if (kind == CUT_TABLE_WRITE) set_table_registers(target, data);
    plan_cut(-1, 24);
    fork
      if (kind == CUT_TABLE_WRITE) apb_access(1, A_TBL_CMD, 1, r);
      else apb_access(1, A_CMP_DELAY, (model.cmp_delay == 9) ? 8 : 9, r);
      begin
        repeat (2) @(posedge pclk);
        pulse_rst(20);
      end
    join
    if (!r.cut) error($sformatf("%s: presetn did not take hold before the transfer ended", what));
    if (r.release_p + 1 < rst_rise_p + 6)
      note($sformatf("%s: the APB reset ended %0d pclk edges after rst_n rose", what, r.release_p - rst_rise_p));
    if (!r.err) error($sformatf("%s: success, expected apb_pslverr, because the engine was reset after the access was issued", what));
    wait_pclk(4);
    if (kind == CUT_TABLE_WRITE) begin
      check_cleared(what);
      table_read(target, found, done, 0);
      if (found == data) model.write_entry(target, data);
      else if (found != old_entry)
        error($sformatf("%s: entry 0x%03h is 0x%015h, expected 0x%015h or 0x%015h", what, target, found, old_entry, data));
      check_entry_zero(what);
    end else check_delay_kept(what);
    set_delay(7);
  endtask

  // apb_psel high at one edge only, the setup edge, as a master that abandons
  // the transfer there; called less than APB_DRIVE_NS after an edge
  task automatic select_once(bit write, bit [15:0] address, bit [31:0] wdata, output longint setup_p);
    next_psel = 1;
    next_penable = 0;
    next_pwrite = write;
    next_paddr = address;
    next_pwdata = wdata;
    @(posedge pclk);
    #(APB_STAGE_NS);
    setup_p = pcyc;
    next_psel = 0;
  endtask

  // Both resets fall together and a CMP_DELAY write is set up while both are
  // low. rst_n rises well before presetn, so the write is issued in the APB
  // reset and ends with its reply sooner after the reset than a write issued
  // there could.
  task automatic begun_in_both_resets(string what);
    apb_result_t r;
    int value = rnd_range(5, 9);
    wait_pclk(4);
    fork
      pulse_rst(24);
      pulse_presetn_now(32);
      begin
        wait_pclk(3);
        apb_access(1, A_CMP_DELAY, value, r, 1);
      end
    join
    if (!(rst_fall_p < r.setup_p && r.setup_p <= rst_rise_p && preset_fall_p < r.setup_p && r.setup_p <= preset_rise_p))
      error($sformatf("%s: set up at edge %0d, outside rst_n (%0d to %0d) or presetn (%0d to %0d)", what, r.setup_p,
                      rst_fall_p, rst_rise_p, preset_fall_p, preset_rise_p));
    if (r.err) error($sformatf("%s: apb_pslverr, expected success once both resets had ended", what));
    else model.cmp_delay = value;
    if (rst_rise_p + 6 + span_max["CMP_DELAY write"] > preset_rise_p)
      error($sformatf("%s: presetn rose %0d pclk edges after rst_n, too soon for the write to finish in the reset", what,
                      preset_rise_p - rst_rise_p));
    else if (r.done_p >= preset_rise_p + span_min["CMP_DELAY write"])
      error($sformatf("%s: ended %0d pclk edges after presetn rose, so it was not issued in the reset", what,
                      r.done_p - preset_rise_p));
    wait_pclk(2);
    check_delay_kept(what);
    set_delay(7);
  endtask

  // An arm set up in the APB reset is issued once, in the reset. Issued
  // again after it, it would be refused, because the engine is armed by then.
  task automatic arm_begun_in_reset(string what);
    bit done;
    bit [31:0] value;
    wait_pclk(1);
    fork
      pulse_presetn_now(8);
      begin
        wait_pclk(1);
        arm(done);
      end
    join
    read_status(value);
    if (value[1:0] != ARMED) error($sformatf("%s: STATUS run state %0d, expected armed", what, value[1:0]));
    stop_run(done);
    if (!done) error($sformatf("%s: stop refused after the arm", what));
    wait_stopped(what);
  endtask

  // A clear is issued at its setup edge and dropped, and presetn falls one
  // cycle later. apb_psel is low at two edges, and a CMP_DELAY write is set
  // up in the reset while the clear's handshake is still under way. It is
  // issued when that handshake ends and is served after the reset.
  task automatic begun_in_reset_waiting(string what);
    apb_result_t r;
    longint clear_p;
    int value = other_delay();
    select_once(1, A_CTRL, 2, clear_p);
    model.clear();
    log_checked = 0;
    fork
      pulse_presetn_now(6);
      begin
        wait_pclk(2);
        apb_access(1, A_CMP_DELAY, value, r, 1);
      end
    join
    if (!span_min.exists("CTRL write 2")) error($sformatf("%s: no uncut clear to compare with", what));
    else if (clear_p + span_min["CTRL write 2"] <= r.setup_p + 1)
      error($sformatf("%s: the clear set up at edge %0d may have ended by edge %0d (%0d edges)", what, clear_p, r.setup_p,
                      span_min["CTRL write 2"]));
    if (r.setup_p <= preset_fall_p + 2 || r.setup_p > preset_rise_p)
      error($sformatf("%s: set up at edge %0d, where the APB side is not in reset (presetn %0d to %0d)", what, r.setup_p,
                      preset_fall_p, preset_rise_p));
    if (r.err) error($sformatf("%s: apb_pslverr, expected success after the reset", what));
    else model.cmp_delay = value;
    check_delay_kept(what);
    check_results(what, 0, 1);
  endtask

  // A clear whose setup cycle sees presetn fall for two edges is issued at
  // its setup edge and dropped after it. The call returns at the edge before
  // the next transfer's setup edge, the given distance after the clear's.
  // Three pclk edges span a whole number of clk_half cycles, so the clear's
  // setup edge is placed at one of the three phases that pclk edges take.
  task automatic clear_dropped(int distance, int phase, output longint clear_p);
    while ((pcyc + 1) % 3 != phase) wait_pclk(1);
    fork
      pulse_presetn_now(2);
      select_once(1, A_CTRL, 2, clear_p);
    join
    model.clear();
    log_checked = 0;
    wait_pclk(int'(clear_p + distance - 1 - pcyc));
  endtask

  // the clear's handshake at an edge: 0 under way for sure, 1 free for sure, 2 either
  function automatic int clear_free_at(longint clear_p, longint at);
    if (at < clear_p + span_min["CTRL write 2"] - 1) return 0;
    if (at >= clear_p + span_max["CTRL write 2"] - 1) return 1;
    return 2;
  endfunction

  // presetn falls in the cycle that raises a CMP_DELAY write while the
  // clear's handshake may still be under way. Issued at the setup or access
  // edge, it is served once. Still waiting at the access edge, it ends with
  // apb_pslverr and no effect.
  task automatic setup_cut_waiting(string what, int distance, int phase, ref int served, ref int refused);
    apb_result_t r;
    longint clear_p;
    int value = other_delay();
    int expected;
    clear_dropped(distance, phase, clear_p);
    plan_cut(-1, 4);
    apb_access(1, A_CMP_DELAY, value, r, 1);
    case (clear_free_at(clear_p, r.setup_p + 1))
      0: expected = MUST_ERR;
      1: expected = MUST_OK;
      default: expected = EITHER;
    endcase
    if (outcome_ok($sformatf("%s, %0d edges after the clear at phase %0d", what, distance, phase), r, expected)) begin
      served++;
      model.cmp_delay = value;
      held_through(what, r, "CMP_DELAY write");
    end else refused++;
    check_delay_kept(what);
  endtask

  // As above, but the master drops the CMP_DELAY write at the edge where
  // presetn takes hold and sets up a FAIL_LIMIT write at the next edge, in
  // the reset. The dropped write waits for the clear and is still issued if
  // the handshake ends by that edge, so it is done once exactly when the
  // handshake is free at its setup or access edge. The reset then discards
  // it. The FAIL_LIMIT write is served with its own reply in either case.
  task automatic setup_cut_dropped(string what, int distance, int phase, ref int written, ref int unwritten);
    apb_result_t r;
    longint clear_p;
    longint dropped_p;
    bit [31:0] value;
    bit served;
    int delay = other_delay();
    int limit = rnd_range(1, 999);
    int free_then;
    apb_result_t check;
    if (limit == model.fail_limit) limit++;
    clear_dropped(distance, phase, clear_p);
    fork
      pulse_presetn_now(6);
      begin
        select_once(1, A_CMP_DELAY, delay, dropped_p);
        wait_pclk(1);
        apb_access(1, A_FAIL_LIMIT, limit, r, 1);
      end
    join
    if (r.err)
      error($sformatf("%s, %0d edges after the clear at phase %0d: FAIL_LIMIT write gave apb_pslverr, expected success", what,
                      distance, phase));
    else model.fail_limit = limit;
    free_then = clear_free_at(clear_p, dropped_p + 1);
    engine_read(A_CMP_DELAY, value, served, check);
    if (served && !((value == delay && free_then != 0) || (value == model.cmp_delay && free_then != 1)))
      error($sformatf("%s, %0d edges after the clear at phase %0d: CMP_DELAY reads %0d, expected %s", what, distance, phase, value,
                      free_then == 0 ? $sformatf("%0d, never written", model.cmp_delay)
                      : free_then == 1 ? $sformatf("%0d, written at its setup or access edge", delay)
                      : $sformatf("%0d or %0d", model.cmp_delay, delay)));
    if (served && value == delay) begin
      model.cmp_delay = delay;
      written++;
    end else if (served) unwritten++;
    check_limit_kept(what);
  endtask

  // A table write waits for a dropped clear's handshake, and rst_n takes
  // hold in the pclk domain while it waits. It ends with apb_pslverr and is
  // never issued, where a write would put the cleared TBL_DATA at entry 0.
  task automatic waiting_engine_reset(string what);
    apb_result_t r;
    longint clear_p;
    fork
      pulse_presetn_now(2);
      select_once(1, A_CTRL, 2, clear_p);
    join
    model.clear();
    log_checked = 0;
    fork
      begin
        wait_pclk(1);
        pulse_rst(20);
      end
      begin
        wait_pclk(2);
        apb_access(1, A_TBL_CMD, 1, r, 1);
      end
    join
    if (clear_free_at(clear_p, rst_fall_p + 2) != 0)
      error($sformatf("%s: the clear set up at edge %0d may have ended before rst_n took hold at edge %0d", what, clear_p,
                      rst_fall_p + 2));
    if (!r.err) error($sformatf("%s: success, expected apb_pslverr, because the engine was reset while the write waited", what));
    wait_pclk(8);
    check_cleared(what);
    check_entry_zero(what);
    set_delay(7);
  endtask

  task automatic test_apb_reset();
    int target;
    bit done;
    bit [31:0] value;
    int reads [6] = '{A_CMP_DELAY, A_VEC_COUNT, A_UNDERRUN_VEC, A_FAIL_LIMIT, A_FAIL_VECTORS, A_FAIL_COUNT};

    // half the characters, to keep the run short
    pattern_timesets = '{6};
    pattern_characters = 4;
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    entry_zero = random_entry(PROFILE_MIXED) | 60'h1;
    load_table(0, 0, 0, entry_zero);
    glitch_rate = 200;
    set_delay(7);
    back_to_back_writes("CMP_DELAY writes back to back");

    // presetn alone in mid-pattern
    target = patterns_done + 1;
    push_pattern(400, no_gaps, -1);
    arm(done);
    wait_cycles(500);
    pulse_presetn(5);
    reg_read(A_STATUS, value, 1);
    if (value[1:0] != RUNNING) error($sformatf("apb_reset: STATUS run state %0d right after presetn, expected running", value[1:0]));
    reg_read(A_TBL_ADDR, value);
    if (value != 0) error($sformatf("apb_reset: TBL_ADDR 0x%0h after presetn", value));
    check_vec_count_running("apb_reset");
    wait_patterns(target, 5000);
    check_results("presetn during a pattern");
    calibrate_spans();

    // held through a reset that takes hold in a wait state
    cut_held("table write cut in a wait state", CUT_TABLE_WRITE, 1, 4);
    cut_held("table read cut in a wait state", CUT_TABLE_READ, 2, 4);
    cut_held("arm cut in a wait state", CUT_ARM, 0, 4);
    cut_held("stop cut in a wait state", CUT_STOP, 1, 9);
    cut_held("clear cut in a wait state", CUT_CLEAR, 0, 4);
    cut_held("CMP_DELAY write cut in a wait state", CUT_DELAY_WRITE, 2, 4);
    cut_held("FAIL_LIMIT write cut in a wait state", CUT_LIMIT_WRITE, 1, 4);
    foreach (reads[k]) begin
      bit [15:0] address = 16'(reads[k]);
      if (address == A_FAIL_COUNT) address = A_FAIL_COUNT + 16'(4 * rnd_range(0, 63));
      cut_held($sformatf("read of 0x%04h cut in a wait state", address), CUT_READ, k % 3, 4, address);
    end
    cut_count_running("VEC_COUNT read cut while running", 1, 4);

    // judged once, while the run is on
    cut_refused_running("table write cut while running", CUT_TABLE_WRITE);
    cut_refused_running("arm cut while running", CUT_ARM);
    cut_refused_running("clear cut while running", CUT_CLEAR);
    cut_refused_running("CMP_DELAY write cut while running", CUT_DELAY_WRITE);
    cut_refused_running("FAIL_LIMIT write cut while running", CUT_LIMIT_WRITE);

    // apb_psel dropped in the reset
    cut_dropped("table write dropped in the shortest reset", CUT_TABLE_WRITE, -1, 4, 2);
    cut_dropped("table write dropped late in a long reset", CUT_TABLE_WRITE, 0, 14, 12);
    cut_dropped("CMP_DELAY write dropped in a wait state", CUT_DELAY_WRITE, 1, 4, 3);
    cut_dropped("table read dropped", CUT_TABLE_READ, 0, 5, 2);
    if (cuts_dropped_in_reset == 0) error("apb_reset: no transfer began while the APB side was in reset");

    // waiting for an earlier handshake, and the engine reset while cut
    cut_waiting("CMP_DELAY write waiting for an earlier handshake", CUT_DELAY_WRITE);
    cut_waiting("table write waiting for an earlier handshake", CUT_TABLE_WRITE);
    cut_engine_reset("CMP_DELAY write cut by presetn and rst_n", CUT_DELAY_WRITE);
    cut_engine_reset("table write cut by presetn and rst_n", CUT_TABLE_WRITE);

    // begun in the reset, and setup edges that meet an earlier handshake
    begun_in_both_resets("CMP_DELAY write begun in both resets");
    arm_begun_in_reset("arm begun in the reset");
    begun_in_reset_waiting("CMP_DELAY write begun in the reset behind a clear");
    begin
      int written = 0;
      int unwritten = 0;
      for (int distance = 4; distance <= span_max["CTRL write 2"] + 1; distance++)
        for (int phase = 0; phase < 3; phase++)
          setup_cut_dropped("CMP_DELAY write dropped behind a clear", distance, phase, written, unwritten);
      note($sformatf("apb_reset: of the writes dropped at setup behind a clear, %0d done and %0d not", written, unwritten));
      if (written == 0 || unwritten == 0)
        error("apb_reset: the writes dropped at setup behind a clear did not meet both a free and a busy handshake");
    end
    begin
      int served = 0;
      int refused = 0;
      for (int distance = 4; distance <= span_max["CTRL write 2"] + 1; distance++)
        for (int phase = 0; phase < 3; phase++)
          setup_cut_waiting("CMP_DELAY write cut at setup behind a clear", distance, phase, served, refused);
      note($sformatf("apb_reset: of the writes cut at setup behind a clear (%0d to %0d edges), %0d served and %0d refused",
                     span_min["CTRL write 2"], span_max["CTRL write 2"], served, refused));
      if (served == 0 || refused == 0)
        error("apb_reset: the writes cut at setup behind a clear did not meet both a free and a busy handshake");
    end
    waiting_engine_reset("table write waiting behind a clear at rst_n");
    set_fail_limit(0);

    // every entry and the delay as the model has them
    run_pattern("after presetn in handshakes", 150, no_gaps, -1, 1, 1);
    note($sformatf("apb_reset: %0d transfers held through presetn so far, %0d of them held to a single handshake", cuts_held,
                   spans_judged));
  endtask

  task automatic test_table_access();
    int target;
    bit done;
    bit [ENTRY_BITS-1:0] data;
    bit [31:0] value;
    bit [11:0] address;
    pattern_timesets = '{4};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 200;

    // registers, then entries read back
    reg_write(A_TBL_ADDR, 32'h0000_0ABC);
    reg_read(A_TBL_ADDR, value);
    if (value != 32'h0ABC) error($sformatf("TBL_ADDR reads 0x%0h, expected 0xabc", value));
    reg_write(A_TBL_DATA0, 32'hDEAD_BEEF);
    reg_read(A_TBL_DATA0, value);
    if (value != 32'hDEAD_BEEF) error($sformatf("TBL_DATA0 reads 0x%0h", value));
    reg_write(A_TBL_DATA1, 32'h0ABC_1234);
    reg_read(A_TBL_DATA1, value);
    if (value != 32'h0ABC_1234) error($sformatf("TBL_DATA1 reads 0x%0h, expected 0xabc1234", value));
    shadow_addr = 32'h0ABC;
    shadow_data0 = 32'hDEAD_BEEF;
    shadow_data1 = 32'h0ABC_1234;
    for (int k = 0; k < 48; k++) begin
      address = table_address(rnd_range(0, 63), 4, rnd_range(0, 7));
      check_table_entry(address, "table read back");
    end

    // each entry bit read back at 0 and at 1 from every RAM of every partition
    for (int ram = 0; ram < 16; ram++) begin
      int pin = 4 * ram + (ram + ram / 4) % 4;
      data = random_entry(PROFILE_MIXED);
      load_table(pin, 4, ram % 8, data);
      load_table(pin, 4, (ram + 3) % 8, ~data);
      check_table_entry(table_address(pin, 4, ram % 8), "entry bits");
      check_table_entry(table_address(pin, 4, (ram + 3) % 8), "entry bits inverted");
    end

    // while armed and while running
    target = patterns_done + 1;
    push_align(0);
    push_pattern(200, no_gaps, -1);
    arm(done);
    address = table_address(9, 4, 3);
    table_write(address, random_entry(PROFILE_MIXED), done);
    table_read(table_address(50, 4, 6), data, done);
    wait_cycles(200);
    table_write(address, random_entry(PROFILE_MIXED), done);
    table_read(table_address(17, 4, 2), data, done);
    table_write(table_address(63, 4, 7), random_entry(PROFILE_MIXED), done);
    wait_patterns(target, 5000);
    check_results("table access while running");
    check_table_entry(address, "entry after refused writes");

    // one access per cycle offset around the last vector's reads
    for (int k = 0; k < 48; k++) begin
      bit [2:0] chars [64];
      target = patterns_done + 1;
      for (int v = 0; v < 3; v++) push_random_vector(0);
      for (int p = 0; p < 64; p++) chars[p] = 3'(rnd());
      chars[21] = 3'(k % 8);
      push_mark(k);
      push_vector_chars(chars, 3'(4), 1);
      address = table_address(21, 4, k % 8);
      arm(done);
      while (!mark_cycle.exists(k)) @(posedge clk_fast);
      while (cyc < mark_cycle[k] + 2 + k) @(posedge clk_fast);
      #(0.2);
      if (k % 3 == 2) table_read(address, data, done);
      else table_write(address, random_entry(PROFILE_MIXED), done);
      wait_patterns(target, 2000);
      wait_stopped("table access sweep");
      check_table_entry(address, $sformatf("table access sweep offset %0d", k));
    end
    check_results("table access sweep");
  endtask

  task automatic test_underrun();
    bit [31:0] status;
    int gaps [$];
    int target;
    bit done;
    pattern_timesets = '{0};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 100;

    run_pattern("clean pattern", 520, no_gaps, 1, 0, 1);
    if (model.underrun) error("underrun: model set underrun on a clean pattern");

    // the first stall moves the capture onto clk_vec edges and leaves an idle period
    gaps = '{500, 540, 580};
    run_pattern("stall before vector 500", 600, gaps, 0, 0, 1);
    if (model.underrun_vec != 500) error($sformatf("underrun: model recorded %0d", model.underrun_vec));

    // arm clears it, and a stall in the clk_vec phase costs nothing
    gaps = '{60};
    target = patterns_done + 1;
    push_align(1);
    push_pattern(120, gaps, -1);
    arm(done);
    wait_pclk(6);
    read_status(status);
    if (status[2]) error("underrun: STATUS underrun still set after arm");
    wait_patterns(target, 5000);
    check_results("stall in the clk_vec phase", 0, 1);
    if (model.underrun) error("underrun: model set underrun for a stall in the clk_vec phase");
  endtask

  task automatic test_log();
    bit done;
    bit [31:0] value;
    apb_result_t r;
    pattern_timesets = '{0};
    // pin 5 strobes expect high on a device stuck low, so every vector fails
    for (int p = 0; p < 64; p++)
      for (int c = 0; c < 8; c++) begin
        if (p == 5) load_table(p, 0, c, make_entry(EV_EDGE_HIGH, c % 4, EV_DRIVE_HIGH, 0));
        else load_table(p, 0, c, random_entry(PROFILE_MIXED));
      end
    device_mode[5] = DEVICE_STUCK;
    device_stuck[5] = LEVEL_LOW;
    glitch_rate = 0;

    run_pattern("log overflow", 600, no_gaps, -1, 1, 1);
    if (model.log_count() != LOG_RECORDS || !model.overflow) error("log: model did not fill the log");

    // rst_n alone with a full log
    fork
      pulse_rst(40);
      begin
        @(negedge rst_n);
        wait_pclk(2);
        reg_read(A_LOG_COUNT, value);
        if (value != 0) error($sformatf("log: LOG_COUNT %0d while rst_n is low", value));
        reg_read(A_STATUS, value);
        if (!value[6]) error($sformatf("log: STATUS 0x%02h does not show the engine in reset", value[7:0]));
        apb_access(0, A_LOG + 16'(8 * 1000), 0, r);
        if (!r.err || r.data != 0) error("log: record 1000 readable while rst_n is low");
        wait_before_rst_rise();
        for (int k = 0; k < 12; k++) begin
          apb_access(0, A_LOG + 16'(8 * 1000), 0, r, k == 0);
          if (!r.err || r.data != 0)
            error($sformatf("log: record 1000 read %0d after rst_n gave pslverr %0d data 0x%08h", k, r.err, r.data));
          if (k == 0 && r.setup_p != rst_rise_p + 1) error("log: record read did not start in the first pclk cycle after rst_n");
          reg_read(A_LOG_COUNT, value);
          if (value != 0) error($sformatf("log: LOG_COUNT %0d in read %0d after rst_n", value, k));
        end
      end
    join
    check_results("after rst_n with a full log");

    // refill, then clear
    run_pattern("refill", 530, no_gaps, -1, 0, 0);
    check_counters("refill", 0, 7);
    clear_log(done);
    if (!done) error("log: clear refused while stopped");
    for (int k = 0; k < 12; k++) begin
      reg_read(A_LOG_COUNT, value);
      if (value != 0) error($sformatf("log: LOG_COUNT %0d in read %0d after clear", value, k));
    end
    apb_access(0, A_LOG, 0, r);
    if (!r.err || r.data != 0) error("log: record 0 readable after clear");
    check_results("after clear");

    // the log fills from record 0 again
    run_pattern("after clear", 20, no_gaps, -1, 0, 1);
  endtask

  task automatic load_compare_tables();
    for (int p = 0; p < 64; p++) begin
      load_table(p, 2, 0, make_entry(EV_DRIVE_HIGH, 0, EV_EDGE_LOW, 2, EV_DRIVE_OFF, 3));
      load_table(p, 2, 1, make_entry(EV_EDGE_HIGH, 1, EV_DRIVE_LOW, 3, 12, 2));
      load_table(p, 2, 2, make_entry(EV_EDGE_MID, 3, EV_DRIVE_HIGH, 1));
      load_table(p, 2, 3, make_entry(EV_OPEN_LOW, 0, EV_EDGE_HIGH, 2, EV_CLOSE, 3, EV_DRIVE_LOW, 2));
      load_table(p, 2, 4, make_entry(EV_OPEN_HIGH, 1, 15, 0, EV_DRIVE_OFF, 1));
      load_table(p, 2, 5, make_entry(EV_CLOSE, 2));
      load_table(p, 2, 6, make_entry(EV_DRIVE_LOW, 1, EV_DRIVE_HIGH, 1, EV_EDGE_LOW, 2, EV_EDGE_HIGH, 2));
      load_table(p, 2, 7, make_entry(EV_EDGE_LOW, 0, EV_EDGE_HIGH, 1, EV_OPEN_HIGH, 2, EV_CLOSE, 3));
    end
  endtask

  task automatic test_compare();
    bit done;
    load_compare_tables();
    pattern_timesets = '{5};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    pattern_timesets = '{2, 2, 5};
    for (int p = 0; p < 64; p++) device_mode[p] = (p % 4 == 3) ? DEVICE_GOOD : DEVICE_RANDOM;
    glitch_rate = 400;
    for (int delay = 2; delay <= 9; delay++) begin
      set_delay(delay);
      run_pattern($sformatf("compare delay %0d", delay), 60, no_gaps, delay % 2, 1, 1);
      clear_log(done);
      if (!done) error("compare: clear refused while stopped");
    end
    if (model.conflicts_seen == 0) error("compare: no conflict was seen");
    note($sformatf("compare: %0d strobes judged, %0d failed", model.strobes_judged, model.strobes_failed));
  endtask

  task automatic test_framing();
    int target;
    bit done;
    bit [31:0] status;
    pattern_timesets = '{6};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 200;

    run_pattern("clean", 30, no_gaps, -1, 0, 1);
    if (model.framing) error("framing: set by a clean pattern");

    // lone second beats (one marked last), a first beat replaced by the next one, and one replaced across a gap
    target = patterns_done + 1;
    for (int k = 0; k < 10; k++) push_random_vector(0);
    push_beat(0, {2'b00, rnd(), rnd(), rnd()});
    for (int k = 0; k < 10; k++) push_random_vector(0);
    push_beat(1, {2'b11, rnd(), rnd(), rnd()});
    for (int k = 0; k < 10; k++) push_random_vector(0);
    push_beat(1, {2'b01, rnd(), rnd(), rnd()});
    push_gap(1);
    push_beat(1, {2'b11, rnd(), rnd(), rnd()});
    push_beat(0, {2'b00, rnd(), rnd(), rnd()});
    for (int k = 0; k < 5; k++) push_random_vector(0);
    push_beat(0, {2'b01, rnd(), rnd(), rnd()});
    for (int k = 0; k < 5; k++) push_random_vector(0);
    push_beat(0, {2'b10, rnd(), rnd(), rnd()});
    for (int k = 0; k < 10; k++) push_random_vector(k == 9);
    arm(done);
    wait_patterns(target, 5000);
    check_results("framing errors");
    if (model.framing_events != 5) error($sformatf("framing: model saw %0d framing events, expected 5", model.framing_events));

    run_pattern("framing kept", 30, no_gaps, -1, 0, 1);
    pulse_rst(20);
    wait_pclk(8);
    read_status(status);
    if (status[3]) error("framing: flag survives rst_n");
    check_results("framing after rst_n", 0, 1);
    stop_framing_sweep();
    drain_reads_seen("framing");
  endtask

  // One malformed beat in a stream of vectors, either a lone second beat or
  // a first beat that replaces a held one. Stop commands are aimed so that
  // the stop edge falls on that beat or one edge before it. At the stop edge
  // the beat is paired and sets the framing flag; at the edge after it the
  // beat is dropped and must not. The first stop measures when the engine
  // takes a stop after its setup edge.
  task automatic stop_framing_sweep();
    int hits [2] = '{0, 0};
    real latency = -1.0;
    bit done;
    for (int trial = 0; trial < 16 && !(hits[0] >= 2 && hits[1] >= 2); trial++) begin
      bit at_edge = trial % 2;
      bit lone = (trial / 2) % 2;
      int odd_beat = lone ? 12 : 13;
      int id = 1000 + trial;
      longint odd_edge;
      real target;
      string what = $sformatf("stop sweep %0d", trial);
      push_align(int'(rnd() % 2));
      for (int k = 0; k < 10; k++) push_random_vector(0);
      push_mark(id);
      for (int k = 0; k < 6; k++) push_random_vector(0);
      if (lone) push_beat(0, {2'b00, rnd(), rnd(), rnd()});
      else begin
        push_random_vector(0);
        item_q.insert(item_q.size() - 1, item_q[item_q.size() - 2]);
        item_q[item_q.size() - 2].data[95:0] = {rnd(), rnd(), rnd()};
      end
      item_q[item_q.size() - (lone ? 1 : 2)].flag = HOOK_WATCH;
      for (int k = 0; k < 8; k++) push_random_vector(0);
      watch_cycle = -1;
      arm(done);
      if (!done) error($sformatf("%s: arm refused while stopped", what));
      repeat (400) if (!mark_cycle.exists(id)) @(posedge clk_fast);
      if (!mark_cycle.exists(id)) begin
        error($sformatf("%s: the stream did not reach its mark", what));
        return;
      end

      // beat j after the mark is taken at the mark's edge + 2(j + 1)
      odd_edge = mark_cycle[id] + 2 * (odd_beat + 1);
      target = cycle_time(at_edge ? odd_edge : odd_edge - 2) - latency;
      if (latency > 0.0 && $realtime < target - 30.0) #(target - 30.0 - $realtime);
      stop_run(done);
      flush_items = 1;
      if (stop_accept_cycle < 0 || !done) error($sformatf("%s: stop while running was not taken", what));
      else begin
        if (latency < 0.0) latency = stop_accept_time - stop_setup_time;
        if (watch_cycle >= 0 && watch_cycle == stop_accept_cycle + 2) begin
          hits[0]++;
          if (model.framing) error($sformatf("%s: model set the framing flag for the beat after the stop edge", what));
        end
        if (watch_cycle >= 0 && watch_cycle == stop_accept_cycle) begin
          hits[1]++;
          if (!model.framing) error($sformatf("%s: model did not set the framing flag for the beat at the stop edge", what));
        end
        note($sformatf("%s: %s beat taken at %0d, stop edge %0d, framing %0d", what, lone ? "lone second" : "replacing first",
                       watch_cycle, stop_accept_cycle, model.framing));
      end
      wait_stopped(what, 400);
      check_results(what, 0, 0);
      clear_log(done);
      if (!done) error($sformatf("%s: clear refused while stopped", what));
    end
    note($sformatf("framing: malformed beat after the stop edge %0d times, at it %0d times", hits[0], hits[1]));
    if (hits[0] == 0) error("framing: no stop edge fell one edge before the malformed beat");
    if (hits[1] == 0) error("framing: no stop edge fell on the malformed beat");
  endtask

  task automatic test_config();
    bit done;
    bit [31:0] value;
    bit served;
    apb_result_t r;
    int target;
    int bad [6] = '{0, 1, 10, 15, 18, 258};
    bit [15:0] unmapped [8] = '{16'h0034, 16'h03FC, 16'h0030, 16'h0500, 16'h1000, 16'h4000, 16'h8000, 16'hFFFC};
    pattern_timesets = '{7};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 200;

    check_cmp_delay("reset value");
    for (int d = 2; d <= 9; d++) begin
      set_delay(d);
      check_cmp_delay("legal value");
    end
    foreach (bad[k]) begin
      write_cmp_delay(bad[k], done);
      check_cmp_delay("out-of-range write");
    end
    engine_read(A_CMP_DELAY | 16'h3, value, served, r);
    if (served && value != model.cmp_delay) error($sformatf("config: CMP_DELAY with paddr[1:0]=3 reads %0d", value));

    // write-only registers read 0 and unmapped addresses refuse
    apb_access(0, A_CTRL, 0, r);
    if (r.err || r.data != 0) error($sformatf("config: CTRL read gave pslverr %0d data 0x%0h", r.err, r.data));
    apb_access(0, A_TBL_CMD, 0, r);
    if (r.err || r.data != 0) error($sformatf("config: TBL_CMD read gave pslverr %0d data 0x%0h", r.err, r.data));
    foreach (unmapped[k]) begin
      apb_access(0, unmapped[k], 0, r);
      if (!r.err) error($sformatf("config: read of unmapped 0x%04h succeeded", unmapped[k]));
      apb_access(1, unmapped[k], 32'h0000_0003, r);
      if (!r.err) error($sformatf("config: write of unmapped 0x%04h succeeded", unmapped[k]));
    end
    check_cmp_delay("after unmapped writes");

    // back-to-back transfers, with apb_psel held between them
    apb_back_to_back = 1;
    reg_write(A_TBL_ADDR, 32'h0000_0123);
    reg_read(A_TBL_ADDR, value);
    if (value != 32'h123) error($sformatf("config: back-to-back TBL_ADDR read 0x%0h, expected 0x123", value));
    write_cmp_delay(7, done);
    if (!done) error("config: back-to-back CMP_DELAY write refused");
    check_cmp_delay("back-to-back");
    apb_back_to_back = 0;
    shadow_addr = 32'h123;
    read_status(value);
    if (value[1:0] != STOPPED) error("config: an unmapped write started a run");

    // while armed
    set_delay(6);
    target = patterns_done + 1;
    arm(done);
    wait_pclk(4);
    read_status(value);
    write_cmp_delay(3, done);
    arm_expect(MUST_ERR);
    clear_log(done);
    check_cmp_delay("armed");

    // while running
    push_pattern(300, no_gaps, -1);
    wait_cycles(300);
    write_cmp_delay(8, done);
    arm_expect(MUST_ERR);
    clear_log(done);
    write_cmp_delay(1, done);
    check_vec_count_running("config");
    check_fail_count_running("config", 11);
    engine_read(A_UNDERRUN_VEC, value, served, r);
    if (served && value != 0) error($sformatf("config: UNDERRUN_VEC %0d while running without a stall", value));
    check_cmp_delay("running");

    // while draining
    while (model.state != DRAINING) @(posedge clk_fast);
    arm_expect(MUST_ERR);
    write_cmp_delay(2, done);
    stop_run(done);
    wait_patterns(target, 5000);
    check_results("config");

    // stop refused while stopped, and with arm or clear in the same write
    stop_run(done);
    ctrl_refused(32'h5, "stop with arm");
    ctrl_refused(32'h6, "stop with clear");
    check_results("refused stops");

    // stop while armed
    arm(done);
    wait_pclk(4);
    stop_run(done);
    if (!done) error("config: stop refused while armed");
    wait_stopped("stop while armed");
    check_results("stop while armed");

    // stop while running drops the held first beat, so a later second beat stands alone
    arm(done);
    for (int k = 0; k < 20; k++) push_random_vector(0);
    push_beat(1, {2'b00, rnd(), rnd(), rnd()});
    while (item_q.size() > 0 || presenting) @(posedge clk_fast);
    wait_cycles(40);
    stop_run(done);
    if (!done) error("config: stop refused while running");
    wait_stopped("stop while running");
    check_results("stop while running");
    if (model.vec_count != 20 || !model.underrun) error("config: model did not run 20 vectors into an underrun");
    target = patterns_done + 1;
    push_beat(0, {2'b01, rnd(), rnd(), rnd()});
    push_pattern(10, no_gaps, -1);
    arm(done);
    wait_patterns(target, 5000);
    check_results("run after stop");
    if (!model.framing) error("config: the model paired a beat held across a stop");

    // clear and arm in one write: clear first, then arm
    target = patterns_done + 1;
    begin
      apb_result_t r;
      release_status_rule();
      expect_ready_low = 0;
      arm_pending = 1;
      arm_applied = 0;
      apb_access(1, A_CTRL, 32'h3, r);
      if (outcome_ok("clear and arm", r, combine(engine_gate(r), stopped_gate(r)))) begin
        model.clear();
        log_checked = 0;
        if (!arm_applied) begin
          model.arm();
          arm_applied = 1;
          note_state();
          ready_due = cyc + 8;
        end
      end
      arm_pending = 0;
    end
    push_pattern(10, no_gaps, -1);
    wait_patterns(target, 5000);
    check_results("after clear and arm");
    drain_reads_seen("config");
  endtask

  task automatic test_sequencer_hold();
    int target;
    bit done;
    pattern_timesets = '{3};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    glitch_rate = 200;

    // the second pattern is offered right behind the first
    target = patterns_done + 1;
    push_pattern(200, no_gaps, -1);
    push_pattern(150, no_gaps, -1);
    arm(done);
    wait_patterns(target, 5000);
    wait_cycles(120);
    if (!presenting || !current.first) error("sequencer_hold: the second pattern's first beat is not waiting");
    if (seq_ready) error("sequencer_hold: seq_ready high before the next arm");
    check_results("first pattern");
    if (model.vec_count != 200) error($sformatf("sequencer_hold: model took %0d vectors", model.vec_count));
    arm(done);
    wait_patterns(target + 1, 5000);
    check_results("second pattern");
    if (model.vec_count != 150) error($sformatf("sequencer_hold: model took %0d vectors", model.vec_count));
  endtask

  task automatic test_random();
    bit done;
    pattern_timesets = '{0, 7};
    load_random_tables(pattern_timesets, PROFILE_MIXED);
    for (int p = 0; p < 64; p++) device_mode[p] = (rnd() % 3 == 0) ? DEVICE_RANDOM : DEVICE_GOOD;
    glitch_rate = 300;
    for (int k = 0; k < 6; k++) begin
      int n = rnd_range(20, 200);
      int gaps [$];
      repeat (rnd_range(0, 4)) gaps.push_back(rnd_range(1, n - 1));
      set_delay(rnd_range(2, 9));
      push_align(int'(rnd() % 2));
      push_pattern(n, gaps, -1);
      arm(done);
      if (rnd() % 3 == 0) begin
        wait_cycles(rnd_range(10, 300));
        if (rnd() % 2) pulse_rst(rnd_range(16, 30));
        else pulse_presetn(rnd_range(4, 8));
        wait_pclk(8);
        // a last vector cut in half by rst_n is closed by a new one
        if (presenting && !current.first && current.data[97]) begin
          current.data[97] = 0;
          clear_last_flag = 1;
          push_random_vector(1);
        end
      end
      for (int tries = 0; item_q.size() > 0 || presenting; tries++) begin
        if (tries == 200) begin
          error($sformatf("random: pattern %0d still has beats to send after 10000 cycles", k));
          break;
        end
        wait_cycles(50);
        if (model.state == STOPPED && !seq_ready) arm(done);
      end
      wait_cycles(8);
      if (model.state == ARMED && !presenting && item_q.size() == 0) push_random_vector(1);
      wait_stopped("random");
      check_results($sformatf("random pattern %0d", k));
      if (rnd() % 2) clear_log(done);
    end
  endtask

  // conflicts, one per vector on one pin, so that the log header shows each alone
  function automatic bit [ENTRY_BITS-1:0] quiet_entry();
    bit [ENTRY_BITS-1:0] e = make_entry(0, 0);
    for (int g = 0; g < TG; g++) if (rnd() % 2) e[12*g +: 4] = 4'(10 + rnd() % 6);
    return e;
  endfunction

  // generator second repeats an earlier one's kind and slot; the earlier one fires an edge strobe that fails
  function automatic bit [ENTRY_BITS-1:0] conflict_entry(bit strobes, int second);
    bit [ENTRY_BITS-1:0] e = quiet_entry();
    int first = rnd_range(0, second - 1);
    int slot = rnd_range(0, 3);
    int other = (second + 1) % TG;
    if (strobes) begin
      e[12*first +: 6] = {2'(slot), 4'(EV_EDGE_HIGH)};
      e[12*second +: 6] = {2'(slot), 4'(rnd_range(EV_EDGE_LOW, EV_CLOSE))};
    end else begin
      if (other == first) other = (other + 1) % TG;
      e[12*first +: 6] = {2'(slot), 4'(rnd_range(EV_DRIVE_LOW, EV_DRIVE_OFF))};
      e[12*second +: 6] = {2'(slot), 4'(rnd_range(EV_DRIVE_LOW, EV_DRIVE_OFF))};
      e[12*other +: 6] = {2'(rnd()), 4'(EV_EDGE_HIGH)};
    end
    return e;
  endfunction

  // upper header words only: timing set, last and conflict of each failing vector
  task automatic check_log_headers(string what);
    apb_result_t r;
    for (int w = 2 * log_checked + 1; w < 2 * model.log_count(); w += 4) begin
      apb_access(0, A_LOG + 16'(4 * w), 0, r);
      if (r.err || r.data != model.log_word(w))
        error($sformatf("%s: header of record %0d has upper word 0x%08h (pslverr %0d), expected 0x%08h", what, w / 2, r.data,
                        r.err, model.log_word(w)));
    end
    log_checked = model.log_count();
  endtask

  task automatic test_conflicts();
    int target;
    bit done;
    bit [2:0] chars [64];
    int order [$];
    for (int p = 0; p < 64; p++) begin
      device_mode[p] = DEVICE_STUCK;
      device_stuck[p] = LEVEL_LOW;
    end
    glitch_rate = 0;

    // set 1: strobe conflicts with generators 1 to 4 second, drive conflicts with 1 to 3; set 6: drive with 4
    for (int p = 0; p < 64; p++) begin
      load_table(p, 1, 0, quiet_entry());
      for (int g = 1; g < TG; g++) load_table(p, 1, g, conflict_entry(1, g));
      for (int g = 1; g < TG - 1; g++) load_table(p, 1, TG - 1 + g, conflict_entry(0, g));
      load_table(p, 6, 0, quiet_entry());
      load_table(p, 6, 1, conflict_entry(0, TG - 1));
    end
    clear_log(done);

    // the timing set changes from vector to vector, with a few idle periods
    for (int k = 0; k < 64 * 8; k++) order.push_back(k);
    order.shuffle();
    target = patterns_done + 1;
    foreach (order[k]) begin
      int pin = order[k] / 8;
      int variant = order[k] % 8;
      for (int p = 0; p < 64; p++) chars[p] = 0;
      chars[pin] = 3'((variant == 7) ? 1 : variant + 1);
      if (k % 97 == 50) push_gap(1);
      push_vector_chars(chars, 3'((variant == 7) ? 6 : 1), k == 64 * 8 - 1);
    end
    arm(done);
    if (!done) error("conflicts: arm refused while stopped");
    wait_patterns(target, 20000);
    if (model.conflicts_seen < 64 * 8) error($sformatf("conflicts: model saw %0d vectors with conflicts", model.conflicts_seen));
    check_log_headers("conflicts");
    check_results("conflicts", 1, 0);
  endtask

  // one transfer on the scan clock, for scan mode
  task automatic scan_apb_access(bit write, bit [15:0] address, bit [31:0] wdata, int wait_limit, output bit [31:0] rdata,
                                 output bit err, output int waits);
    @(posedge scan_clk);
    #(APB_STAGE_NS);
    next_psel = 1;
    next_penable = 0;
    next_pwrite = write;
    next_paddr = address;
    next_pwdata = wdata;
    @(posedge scan_clk);
    #(APB_STAGE_NS);
    next_penable = 1;
    waits = 0;
    forever begin
      @(negedge scan_clk);
      if (apb_pready || waits == wait_limit) break;
      waits++;
    end
    rdata = apb_prdata;
    err = apb_pslverr;
    @(posedge scan_clk);
    #(APB_STAGE_NS);
    next_psel = 0;
    next_penable = 0;
  endtask

  // scan mode takes presetn straight to the APB side
  task automatic test_scan_apb();
    bit [31:0] value;
    bit err;
    int waits;
    finished = 1;
    apb_on_scan = 1;
    next_scan_mode = 1;
    repeat (6) @(posedge scan_clk);

    scan_apb_access(1, A_TBL_ADDR, 32'h0000_05A3, 4, value, err, waits);
    if (err || waits != 0) error($sformatf("scan mode: TBL_ADDR write gave pslverr %0d after %0d wait states", err, waits));
    scan_apb_access(0, A_TBL_ADDR, 0, 4, value, err, waits);
    if (err || waits != 0 || value != 32'h5A3)
      error($sformatf("scan mode: TBL_ADDR read 0x%0h, pslverr %0d, %0d wait states, expected 0x5a3 at once", value, err, waits));

    // a read begun in reset waits for its end, and finds TBL_ADDR cleared
    @(posedge scan_clk);
    #(APB_STAGE_NS);
    next_presetn = 0;
    fork
      scan_apb_access(0, A_TBL_ADDR, 0, 12, value, err, waits);
      begin
        repeat (6) @(posedge scan_clk);
        #(APB_STAGE_NS);
        next_presetn = 1;
      end
    join
    // presetn is low from before the setup edge through the fifth edge after
    // it, and the first edge after its release decodes the read
    if (err || value != 0) error($sformatf("scan mode: TBL_ADDR read 0x%0h pslverr %0d after presetn, expected 0", value, err));
    if (waits != 5) error($sformatf("scan mode: read begun in presetn took %0d wait states, expected 5", waits));

    // engine accesses have their functional outcomes
    scan_apb_access(1, A_CMP_DELAY, 3, 40, value, err, waits);
    if (err || waits >= 40) error($sformatf("scan mode: CMP_DELAY write of 3 gave pslverr %0d after %0d wait states", err, waits));
    scan_apb_access(1, A_CMP_DELAY, 12, 40, value, err, waits);
    if (!err || waits >= 40) error($sformatf("scan mode: CMP_DELAY write of 12 gave pslverr %0d after %0d wait states", err, waits));
    scan_apb_access(0, A_CMP_DELAY, 0, 40, value, err, waits);
    if (err || value != 3) error($sformatf("scan mode: CMP_DELAY read %0d with pslverr %0d, expected 3", value, err));

    // A table read with every clock on scan_clk. The engine side then takes
    // tbl_rdata in the cycle after the partition loads it, where in
    // functional mode it always takes it a cycle later.
    begin
      bit [11:0] address = table_address(5, 6, 3);
      bit [31:0] data0;
      bit [31:0] data1;
      scan_apb_access(1, A_TBL_ADDR, {20'b0, address}, 4, value, err, waits);
      scan_apb_access(1, A_TBL_CMD, 2, 40, value, err, waits);
      if (err || waits >= 40) error($sformatf("scan mode: table read gave pslverr %0d after %0d wait states", err, waits));
      scan_apb_access(0, A_TBL_DATA0, 0, 4, data0, err, waits);
      scan_apb_access(0, A_TBL_DATA1, 0, 4, data1, err, waits);
      if ({data1[ENTRY_BITS-33:0], data0} != model.read_entry(address))
        error($sformatf("scan mode: table read of 0x%03h gave 0x%015h, expected 0x%015h", address, {data1[ENTRY_BITS-33:0], data0},
                        model.read_entry(address)));
    end
    next_scan_mode = 0;
    apb_on_scan = 0;
    repeat (4) @(posedge scan_clk);
  endtask

  // presetn falls in the pclk cycle that raises apb_psel, so the transfer's
  // setup edge is the first to see presetn low and its access edge is the one
  // where the APB side enters reset
  task automatic presetn_with_setup(string what, bit write, bit [15:0] address, bit [31:0] wdata, output apb_result_t r);
    plan_cut(-1, 5);
    apb_access(write, address, wdata, r);
    if (preset_fall_p != r.setup_p - 1)
      error($sformatf("%s: presetn fell before pclk edge %0d, the setup edge is %0d", what, preset_fall_p + 1, r.setup_p));
    wait (presetn === 1'b1);
    wait_pclk(4);
  endtask

  task automatic test_presetn_setup();
    apb_result_t r;
    bit [31:0] value;
    bit [11:0] other;
    int reads [6] = '{A_CMP_DELAY, A_VEC_COUNT, A_UNDERRUN_VEC, A_FAIL_LIMIT, A_FAIL_VECTORS, A_FAIL_COUNT};
    if (pattern_timesets.size() == 0) begin
      pattern_timesets = '{6};
      load_random_tables(pattern_timesets, PROFILE_MIXED);
      entry_zero = random_entry(PROFILE_MIXED) | 60'h1;
      load_table(0, 0, 0, entry_zero);
      calibrate_spans();
    end
    set_delay(6);
    other = cut_target();

    // register read: done at the access edge, before the reset acts
    reg_write(A_TBL_ADDR, {20'b0, other});
    presetn_with_setup("TBL_ADDR read", 0, A_TBL_ADDR, 0, r);
    if (r.err || r.waits != 0 || r.data != {20'b0, other})
      error($sformatf("TBL_ADDR read at presetn: pslverr %0d, %0d wait states, data 0x%0h, expected 0x%0h at once",
                      r.err, r.waits, r.data, other));
    reg_read(A_TBL_ADDR, value);
    if (value != 0) error($sformatf("TBL_ADDR reads 0x%0h after presetn, expected 0", value));

    // register write: done, then cleared by the reset
    presetn_with_setup("TBL_DATA0 write", 1, A_TBL_DATA0, 32'h1234_5678, r);
    if (r.err || r.waits != 0)
      error($sformatf("TBL_DATA0 write at presetn: pslverr %0d after %0d wait states, expected none", r.err, r.waits));
    reg_read(A_TBL_DATA0, value);
    if (value != 0) error($sformatf("TBL_DATA0 reads 0x%0h after presetn, expected 0", value));

    // CTRL and TBL_CMD reads, at the access edge
    presetn_with_setup("CTRL read", 0, A_CTRL, 0, r);
    if (r.err || r.waits != 0 || r.data != 0)
      error($sformatf("CTRL read at presetn: pslverr %0d, %0d wait states, data 0x%0h, expected 0 at once", r.err, r.waits, r.data));
    presetn_with_setup("TBL_CMD read", 0, A_TBL_CMD, 0, r);
    if (r.err || r.waits != 0 || r.data != 0)
      error($sformatf("TBL_CMD read at presetn: pslverr %0d, %0d wait states, data 0x%0h, expected 0 at once", r.err, r.waits, r.data));

    // log read: decoded again when the reset ends
    if (model.log_count() == 0) run_pattern("records to read at presetn", 40, no_gaps, -1, 0, 0);
    if (model.log_count() == 0) error("presetn_setup: no log record to read");
    else begin
      int word = int'(rnd() % (2 * model.log_count()));
      presetn_with_setup("log read", 0, A_LOG + 16'(4 * word), 0, r);
      if (r.err || r.data != model.log_word(word))
        error($sformatf("log read of word %0d at presetn: pslverr %0d data 0x%08h, expected 0x%08h", word, r.err, r.data,
                        model.log_word(word)));
    end

    // engine accesses, each served once
    cut_held("table write at the setup edge", CUT_TABLE_WRITE, -1, 4);
    cut_held("table write at the setup edge, long reset", CUT_TABLE_WRITE, -1, 11);
    cut_held("table read at the setup edge", CUT_TABLE_READ, -1, 4);
    cut_held("CMP_DELAY write at the setup edge", CUT_DELAY_WRITE, -1, 4);
    cut_held("FAIL_LIMIT write at the setup edge", CUT_LIMIT_WRITE, -1, 4);
    foreach (reads[k]) begin
      bit [15:0] address = 16'(reads[k]);
      if (address == A_FAIL_COUNT) address = A_FAIL_COUNT + 16'(4 * rnd_range(0, 63));
      cut_held($sformatf("read of 0x%04h at the setup edge", address), CUT_READ, -1, 4, address);
    end
    cut_count_running("VEC_COUNT read at the setup edge while running", -1, 4);
    cut_held("clear at the setup edge", CUT_CLEAR, -1, 4);
    cut_held("arm at the setup edge", CUT_ARM, -1, 4);
    cut_held("stop at the setup edge", CUT_STOP, -1, 4);
    set_fail_limit(0);
    check_results("presetn at the setup edge", 0, 0);
    drain_reads_seen("presetn_setup", 0);
    note($sformatf("presetn_setup: %0d transfers held through presetn so far, %0d of them held to a single handshake", cuts_held,
                   spans_judged));
  endtask

  // fail-limit stop
  // Every device is stuck low, character 0 strobes for low and character 1
  // for high, so a vector fails on exactly the pins given the character 1.
  localparam int LIMIT_SET = 1;

  function automatic void push_masked_vector(bit [63:0] mask, bit last);
    bit [2:0] chars [64];
    for (int p = 0; p < 64; p++) chars[p] = 3'(mask[p]);
    push_vector_chars(chars, 3'(LIMIT_SET), last);
  endfunction

  function automatic bit [63:0] fail_mask_random();
    bit [63:0] mask = {rnd(), rnd()} & {rnd(), rnd()};
    mask[rnd() % 64] = 1;
    return mask;
  endfunction

  // n vectors, those listed failing, with a one-beat stall before each listed
  // in gaps; the first all_fail vectors fail on every pin
  function automatic void push_limit_pattern(int n, int fails [$], int gaps [$], int all_fail = 0);
    for (int k = 0; k < n; k++) begin
      bit [63:0] mask = 0;
      foreach (gaps[g]) if (gaps[g] == k) push_gap(1);
      foreach (fails[f]) if (fails[f] == k) mask = (k < all_fail) ? '1 : fail_mask_random();
      push_masked_vector(mask, k == n - 1);
    end
  endfunction

  task automatic load_limit_tables();
    bit [ENTRY_BITS-1:0] pass_entry = make_entry(EV_DRIVE_HIGH, 0, EV_EDGE_LOW, 2, EV_DRIVE_OFF, 3);
    bit [ENTRY_BITS-1:0] fail_entry = make_entry(EV_DRIVE_LOW, 1, EV_EDGE_HIGH, 2);
    for (int p = 0; p < 64; p++) load_table(p, LIMIT_SET, 0, pass_entry);
    for (int p = 0; p < 64; p++) load_table(p, LIMIT_SET, 1, fail_entry);
    for (int p = 0; p < 64; p++) begin
      device_mode[p] = DEVICE_STUCK;
      device_stuck[p] = LEVEL_LOW;
    end
    glitch_rate = 0;
  endtask

  task automatic check_fail_vectors_running(string what);
    bit [31:0] value;
    bit served;
    apb_result_t r;
    int unsigned low = model.fail_vectors;
    int unsigned high;
    engine_read(A_FAIL_VECTORS, value, served, r);
    if (!served) return;
    high = model.fail_vectors;
    foreach (finish_q[k]) if (!finish_q[k].counted && finish_q[k].fail_mask != 0 && finish_q[k].take_cycle + 26 <= cyc) high++;
    if (value < low || value > high)
      error($sformatf("%s: FAIL_VECTORS %0d while running, expected %0d to %0d", what, value, low, high));
  endtask

  // the limit's count edge, then the clk_half edge after it, where seq_ready has fallen
  task automatic wait_limit_stop(string what, int timeout_cycles = 2000);
    longint start = cyc;
    while (model.limit_edge < 0 && cyc - start < timeout_cycles) @(posedge clk_fast);
    flush_items = 1;
    if (model.limit_edge < 0) begin
      error($sformatf("%s: the model reached no fail limit within %0d cycles", what, timeout_cycles));
      return;
    end
    while (cyc <= model.limit_edge + 2) @(posedge clk_fast);
  endtask

  // a scenario that failed leaves the engine where the model cannot follow, so rst_n resynchronizes both
  task automatic limit_scenario_end(string what, int errors_before, int limit);
    if (errors == errors_before) return;
    note($sformatf("fail_limit: %s failed with %0d errors, rst_n before the next scenario", what, errors - errors_before));
    flush_items = 1;
    pulse_rst(20);
    wait_pclk(8);
    set_delay(5);
    if (limit != 0) set_fail_limit(limit);
  endtask

  task automatic limit_run(string what, int limit, int n, int fails [$], int gaps [$], int align, bit stops,
                           bit all_counters, bit read_log);
    bit done;
    int errors_before = errors;
    if (model.fail_limit != limit) set_fail_limit(limit);
    push_align(align);
    push_limit_pattern(n, fails, gaps);
    arm(done);
    if (!done) error($sformatf("%s: arm refused while stopped", what));
    if (stops) wait_limit_stop(what, 8 * n + 400);
    wait_stopped(what, 400);
    if (errors == errors_before) check_results(what, all_counters, read_log);
    limit_scenario_end(what, errors_before, limit);
  endtask

  task automatic test_fail_limit();
    bit done;
    bit served;
    bit [31:0] value;
    apb_result_t r;
    int fails [$];
    int gaps [$];
    int errors_before;
    int outcomes [3];
    real latency;
    bit [31:0] legal [4] = '{32'hFFFF, 32'hA5A5, 32'h5A5A, 32'h0001};
    bit [31:0] refused [3] = '{32'h0001_0000, 32'hFFFF_0003, 32'h8000_0000};
    limit_checks = 1;
    load_limit_tables();
    set_delay(5);

    // reset values, then every bit at 0 and 1
    check_fail_limit("reset value");
    check_fail_vectors("reset value");
    foreach (legal[k]) begin
      set_fail_limit(legal[k]);
      check_fail_limit("legal value");
    end
    foreach (refused[k]) begin
      write_fail_limit(refused[k], done);
      check_fail_limit("write with bits 31:16 set");
    end
    apb_access(1, A_FAIL_LIMIT | 16'h3, 32'h0000_0123, r);
    if (outcome_ok("FAIL_LIMIT write with paddr[1:0] = 3", r, MUST_OK)) model.fail_limit = 32'h123;
    check_fail_limit("paddr[1:0] ignored");
    set_fail_limit(0);

    // limit off: 512 failing vectors fill the log without stopping the run,
    // and every fail counter passes 256
    errors_before = errors;
    fails.delete();
    for (int k = 0; k < 520; k++) if (k % 65 != 7) fails.push_back(k);
    push_align(1);
    push_limit_pattern(520, fails, no_gaps, 300);
    arm(done);
    wait_cycles(800);
    check_fail_vectors_running("limit off");
    wait_stopped("limit off", 2000);
    if (errors == errors_before) begin
      check_results("limit off", 1, 0);
    end
    if (model.log_count() != LOG_RECORDS || model.overflow || model.fail_vectors != 512)
      error("fail_limit: the limit-off run did not fill the log exactly");
    limit_scenario_end("limit off", errors_before, 0);

    // log full: the limit stops the run as usual, nothing is written
    fails = '{2, 5, 7, 9, 14, 20};
    limit_run("limit with the log full", 2, 30, fails, no_gaps, 0, 1, 0, 0);
    check_counters("limit with the log full", 60, 63);
    if (!model.overflow || !model.limit_flag) error("fail_limit: the log-full run set no overflow or no flag in the model");

    // the clear command empties the log and clears FAIL_VECTORS and the flag
    clear_log(done);
    if (!done) error("fail_limit: clear refused while stopped");
    check_results("after clear", 0, 1);

    // mid-pattern, second beats on clk_vec edges, so the beat at the count edge is a second beat
    errors_before = errors;
    fails = '{4, 9, 15, 16, 18, 20, 22, 23, 24, 26, 40};
    set_fail_limit(3);
    push_align(1);
    push_limit_pattern(60, fails, no_gaps);
    arm(done);
    wait_limit_stop("mid-pattern", 1000);
    stop_run(done);
    wait_stopped("mid-pattern", 400);
    if (errors == errors_before) check_results("mid-pattern", 1, 1);
    if (model.vec_count != 24 || model.fail_vectors != 8)
      error($sformatf("fail_limit: mid-pattern model took %0d vectors with %0d failing, expected 24 and 8", model.vec_count,
                      model.fail_vectors));
    limit_scenario_end("mid-pattern", errors_before, 3);

    // arm clears the flag and FAIL_VECTORS; a limit of 1 with a stall among E+1 to E+8
    errors_before = errors;
    set_fail_limit(1);
    arm(done);
    wait_pclk(4);
    read_status(value);
    if (value[8]) error("fail_limit: STATUS fail-limit flag still set after arm");
    check_fail_vectors("armed");
    write_fail_limit(5, done);
    write_fail_limit(32'h0002_0001, done);
    fails = '{50, 51, 53, 57, 58, 60};
    gaps = '{53};
    push_align(0);
    push_limit_pattern(70, fails, gaps);
    wait_cycles(60);
    write_fail_limit(7, done);
    check_fail_limit("running");
    check_fail_vectors_running("limit of 1");
    wait_limit_stop("limit of 1", 1000);
    write_fail_limit(9, done);
    arm_expect(MUST_ERR);
    wait_stopped("limit of 1", 400);
    if (errors == errors_before) check_results("limit of 1", 1, 1);
    if (!model.underrun || model.fail_vectors < 2) error("fail_limit: the limit-of-1 run had no stall or no later failing vector");
    limit_scenario_end("limit of 1", errors_before, 1);

    // the last vector taken at the count edge ends the run as usual, with the flag set
    fails = '{3, 10};
    limit_run("last vector at the count edge", 2, 19, fails, no_gaps, 1, 0, 0, 1);
    if (!taken_at.exists(18) || !taken_at.exists(10) || taken_at[18] != taken_at[10] + COUNT_LATENCY || !model.limit_flag)
      error("fail_limit: the last vector was not taken at the limit's count edge");

    // the last vector taken before the count edge: draining, so no stop and no flag
    fails = '{3, 10, 12};
    limit_run("last vector before the count edge", 2, 16, fails, no_gaps, 0, 0, 0, 1);
    if (model.limit_flag || model.fail_vectors != 3) error("fail_limit: the model stopped a draining run");
    fails = '{7};
    limit_run("limit reached by the last vector", 1, 8, fails, no_gaps, 1, 0, 0, 1);
    if (model.limit_flag || model.fail_vectors != 1) error("fail_limit: the model stopped at the last vector");

    // With second beats on clk_vec edges, the count edge of vector 6 takes the
    // second beat of vector 15. Made a first beat, it replaces the held one at
    // the stop edge and sets the framing flag. The first beat of vector 16,
    // made a lone second beat, comes at the edge after and must not.
    for (int after = 0; after < 2; after++) begin
      string what = after ? "malformed beat after the count edge" : "malformed beat at the count edge";
      int odd;
      errors_before = errors;
      if (model.fail_limit != 2) set_fail_limit(2);
      push_align(1);
      odd = item_q.size() + (after ? 32 : 31);
      fails = '{3, 6};
      push_limit_pattern(30, fails, no_gaps);
      item_q[odd].first = !after;
      item_q[odd].data[97:96] = 2'b00;
      item_q[odd].flag = HOOK_WATCH;
      watch_cycle = -1;
      arm(done);
      if (!done) error($sformatf("%s: arm refused while stopped", what));
      wait_limit_stop(what, 800);
      wait_stopped(what, 400);
      if (watch_cycle != model.limit_edge + (after ? 2 : 0))
        error($sformatf("%s: bench placed the beat at edge %0d, the count edge is %0d", what, watch_cycle, model.limit_edge));
      if (model.framing == after) error($sformatf("%s: model framing flag %0d", what, model.framing));
      if (errors == errors_before) check_results(what, 0, 1);
      clear_log(done);
      if (!done) error($sformatf("%s: clear refused while stopped", what));
      limit_scenario_end(what, errors_before, 2);
    end

    // a stop command's latency, from its setup edge to the edge that takes it
    errors_before = errors;
    set_fail_limit(0);
    push_align(0);
    push_limit_pattern(60, no_gaps, no_gaps);
    arm(done);
    wait_cycles(100);
    stop_run(done);
    latency = 100.0;
    if (stop_accept_cycle < 0) error("fail_limit: the stop command for the latency was not taken");
    else latency = stop_accept_time - stop_setup_time;
    note($sformatf("fail_limit: stop taken %0.1f ns after its setup edge", latency));
    flush_items = 1;
    wait_stopped("stop latency", 400);
    if (errors == errors_before) check_results("stop latency", 0, 0);
    limit_scenario_end("stop latency", errors_before, 0);

    // Stop commands swept over pclk offsets around the count edge of a limit
    // of 1. Two vectors a clk_vec cycle apart reach the limit, so the setup
    // edges fall on a 10 ns grid around the count edge. Should the same-edge
    // outcome still be missing, rst_n pulses of other lengths move the
    // divided clocks against pclk for a few more tries.
    outcomes = '{0, 0, 0};
    for (int step = 0; step < 22 && !(step >= 14 && outcomes[1] > 0); step++) begin
      int j = (step < 14) ? step / 2 - 3 : step % 2;
      int parity = (step < 14) ? step % 2 : (step / 2) % 2;
      int k = 10 + parity;
      int outcome;
      real target;
      real count_time;
      real expected_at;
      string what = $sformatf("stop at offset %0d, vector %0d", j, k);
      longint count_edge;
      errors_before = errors;
      if (step >= 14) begin
        pulse_rst(6 + step);
        wait_pclk(8);
        set_delay(5);
      end
      if (model.fail_limit != 1) set_fail_limit(1);
      fails = '{k, k + 2, k + 5, k + 8, k + 9, k + 12};
      push_align(int'(rnd() % 2));
      push_limit_pattern(k + 20, fails, no_gaps);
      arm(done);
      while (!taken_at.exists(k) && model.state != STOPPED) @(posedge clk_fast);
      if (!taken_at.exists(k)) error($sformatf("%s: vector %0d not taken", what, k));
      else begin
        count_edge = taken_at[k] + COUNT_LATENCY;
        count_time = taken_time[k] + real'(COUNT_LATENCY) * period_ns;
        target = count_time - latency + 20.0 * real'(j);
        if ($realtime < target - 40.0) #(target - 40.0 - $realtime);
        stop_run(done);
        flush_items = 1;
        wait_stopped(what, 400);
        outcome = -1;
        if (stop_accept_cycle >= 0 && stop_accept_cycle < count_edge && !model.limit_flag && done) outcome = 0;
        else if (stop_accept_cycle < 0 && model.limit_edge == count_edge && model.limit_flag) outcome = done ? 1 : 2;
        else error($sformatf("%s: stop taken at %0d and count edge %0d fit no outcome", what, stop_accept_cycle, count_edge));

        // the engine takes a stop a fixed time after its setup edge, give or take a clk_vec cycle
        expected_at = stop_setup_time + latency;
        if (outcome >= 0 && ((expected_at < count_time - 40.0 && outcome != 0) || (expected_at > count_time + 40.0 && outcome != 2)))
          error($sformatf("%s: outcome %0d for a stop due at %0.1f ns against the count edge at %0.1f ns", what, outcome,
                          expected_at, count_time));
        if (outcome >= 0) outcomes[outcome]++;
        note($sformatf("%s: stop due %0.1f ns from the count edge, taken at %0d, count edge %0d, pslverr %0d, flag %0d", what,
                       expected_at - count_time, stop_accept_cycle, count_edge, !done, model.limit_flag));
      end
      if (errors == errors_before) check_results(what, 0, 0);
      limit_scenario_end(what, errors_before, 1);
    end
    note($sformatf("fail_limit: stops before, at and after the count edge: %0d, %0d, %0d", outcomes[0], outcomes[1], outcomes[2]));
    foreach (outcomes[k]) if (outcomes[k] == 0)
      error($sformatf("fail_limit: the stop sweep never reached the %s outcome", k == 0 ? "before" : k == 1 ? "same-edge" : "after"));

    // presetn alone keeps FAIL_LIMIT, FAIL_VECTORS and the flag
    fails = '{4, 6, 9};
    limit_run("before presetn", 2, 30, fails, no_gaps, 1, 1, 0, 0);
    pulse_presetn(5);
    engine_read(A_FAIL_LIMIT, value, served, r, 1);
    if (!served || value != model.fail_limit)
      error($sformatf("fail_limit: FAIL_LIMIT read in the first cycle after presetn gave pslverr %0d data %0d, expected %0d",
                      r.err, value, model.fail_limit));
    if (r.setup_p != preset_rise_p + 1)
      error($sformatf("fail_limit: FAIL_LIMIT read after presetn set up at pclk edge %0d, presetn rose after edge %0d", r.setup_p,
                      preset_rise_p));
    check_results("after presetn", 0, 0);
    if (!model.limit_flag) error("fail_limit: no flag in the model before presetn");

    // rst_n alone clears them
    set_fail_limit(6);
    fork
      pulse_rst(20);
      access_after_rst("FAIL_VECTORS after rst_n", A_FAIL_VECTORS, 0);
    join
    check_results("after rst_n", 0, 0);
    drain_reads_seen("fail_limit");
  endtask

  endclass

  bench_tasks bench;

  // a partition of its own, driven and checked at its ports
  // The top holds tbl_rdata, fail_valid and the vector inputs steady between
  // uses. Here they are checked or changed in every cycle, which shows faults
  // that the top's ports cannot.
  logic part_clock_on = 0;
  wire part_clk = clk_fast & part_clock_on;
  logic part_rst_n = 0;
  logic part_vec_valid = 0;
  logic part_vec_first = 0;
  logic [2:0] part_vec_ts = '0;
  logic [47:0] part_vec_char = '0;
  logic [1:0] part_vec_phase = 2'd3;
  logic part_tbl_req = 0;
  logic part_tbl_write = 0;
  logic [9:0] part_tbl_addr = '0;
  logic [ENTRY_BITS-1:0] part_tbl_wdata = '0;
  wire [ENTRY_BITS-1:0] part_tbl_rdata;
  wire part_tbl_ack;
  wire part_fail_valid;
  wire [15:0] part_fail_mask;
  wire part_conflict;
  wire part_idle;
  wire [15:0] part_drv_fire;
  wire [31:0] part_drv_data;
  wire [95:0] part_drv_vern;
  wire [15:0] part_stb_fire;
  wire [95:0] part_stb_vern;
  wire [3:0] part_scan_out;
  wire part_pe_clk;

  wce_pgroup part (
    .clk(part_clk),
    .rst_n(part_rst_n),
    .scan_en(1'b0),
    .scan_in(4'd0),
    .scan_out(part_scan_out),
    .vec_valid(part_vec_valid),
    .vec_first(part_vec_first),
    .vec_ts(part_vec_ts),
    .vec_char(part_vec_char),
    .vec_phase(part_vec_phase),
    .cmp_delay(4'd4),
    .tbl_req(part_tbl_req),
    .tbl_write(part_tbl_write),
    .tbl_addr(part_tbl_addr),
    .tbl_wdata(part_tbl_wdata),
    .tbl_rdata(part_tbl_rdata),
    .tbl_ack(part_tbl_ack),
    .fail_valid(part_fail_valid),
    .fail_mask(part_fail_mask),
    .conflict(part_conflict),
    .pg_idle(part_idle),
    .pe_drv_fire(part_drv_fire),
    .pe_drv_data(part_drv_data),
    .pe_drv_vern(part_drv_vern),
    .pe_stb_fire(part_stb_fire),
    .pe_stb_vern(part_stb_vern),
    .pe_cmp(64'd0),
    .pe_clk(part_pe_clk)
  );

  // Every run resets it and clocks it briefly at the start, so that its clock
  // and reset are seen like those of the partitions in the top.
  initial begin
    part_clock_on = 1;
    repeat (20) @(posedge clk_fast);
    #(APB_DRIVE_NS);
    part_rst_n = 1;
    repeat (4) @(posedge clk_fast);
    @(negedge clk_fast);
    part_clock_on = 0;
  end

  // inputs change APB_DRIVE_NS after an edge, outputs are read OBSERVE_NS after it
  task automatic part_edge();
    @(posedge clk_fast);
    #(OBSERVE_NS);
  endtask

  task automatic part_drive();
    #(APB_DRIVE_NS - OBSERVE_NS);
  endtask

  task automatic part_table(bit write, bit [9:0] address, bit [ENTRY_BITS-1:0] data, int hold);
    int waited = 0;
    part_drive();
    part_tbl_req = 1;
    part_tbl_write = write;
    part_tbl_addr = address;
    part_tbl_wdata = write ? data : {2{rnd()}};
    do begin
      part_edge();
      waited++;
    end while (!part_tbl_ack && waited < 20);
    if (!part_tbl_ack) error($sformatf("partition: no tbl_ack for address 0x%03h", address));

    // tbl_rdata must stay valid for as long as tbl_ack is held
    for (int k = 0; k <= hold; k++) begin
      if (k > 0) part_edge();
      if (!write && part_tbl_rdata != data)
        error($sformatf("partition: tbl_rdata 0x%015h in ack cycle %0d of a read of 0x%03h, expected 0x%015h", part_tbl_rdata,
                        k, address, data));
      if (!part_tbl_ack) error($sformatf("partition: tbl_ack fell while tbl_req was held (address 0x%03h)", address));
    end
    part_drive();
    part_tbl_req = 0;
    waited = 0;
    do begin
      part_edge();
      waited++;
    end while (part_tbl_ack && waited < 8);
    if (part_tbl_ack) error("partition: tbl_ack held after tbl_req fell");
  endtask

  task automatic test_partition_ports();
    localparam int PERIODS = 48;
    localparam int FAIL_DELAY = 23;
    localparam int SLOT0_DELAY = 8;
    bit [ENTRY_BITS-1:0] entry [2][16][8];
    bit [2:0] sets [2] = '{3'd2, 3'd5};
    bit valid [PERIODS];
    bit [1:0] set_of [PERIODS];
    bit [2:0] char_of [PERIODS][16];
    int fail_periods = 0;
    int drive_checks = 0;

    // entries with one drive event in slot 0 from generator 0
    for (int t = 0; t < 2; t++)
      for (int p = 0; p < 16; p++)
        for (int c = 0; c < 8; c++) begin
          entry[t][p][c] = '0;
          entry[t][p][c][3:0] = 4'(EV_DRIVE_LOW + int'(rnd() % 2));
          entry[t][p][c][11:6] = 6'(rnd());
        end

    // reset, with vec_phase at its reset value
    @(negedge clk_fast);
    part_clock_on = 1;
    part_edge();
    part_drive();
    part_rst_n = 0;
    repeat (4) part_edge();
    part_drive();
    part_rst_n = 1;
    part_edge();

    for (int t = 0; t < 2; t++)
      for (int p = 0; p < 16; p++)
        for (int c = 0; c < 8; c++)
          part_table(1, {2'(p / 4), 2'(p % 4), sets[t], 3'(c)}, entry[t][p][c], 0);
    for (int k = 0; k < 24; k++) begin
      int p = rnd_range(0, 15);
      int t = rnd_range(0, 1);
      int c = rnd_range(0, 7);
      part_table(0, {2'(p / 4), 2'(p % 4), sets[t], 3'(c)}, entry[t][p][c], rnd_range(1, 3));
    end

    // vectors, with idle periods, and with the vector inputs changed in every
    // cycle but the capture edge's
    for (int n = 0; n < PERIODS; n++) begin
      valid[n] = (n < PERIODS - 8) && (rnd() % 4 != 0);
      set_of[n] = 2'(rnd() % 2);
      for (int p = 0; p < 16; p++) char_of[n][p] = 3'(rnd());
    end
    while (part_vec_phase != 2'd3) begin
      part_drive();
      part_vec_phase = part_vec_phase + 2'd1;
      part_edge();
    end
    for (int k = 0; k < 4 * PERIODS; k++) begin
      int n = k / 4;
      int phase = k % 4;
      part_drive();
      part_vec_phase = 2'(phase);
      if (phase == 0) begin
        part_vec_valid = valid[n];
        part_vec_first = (n == 0);
        part_vec_ts = sets[set_of[n]];
        for (int p = 0; p < 16; p++) part_vec_char[3*p +: 3] = char_of[n][p];
      end else begin
        part_vec_valid = rnd() % 2;
        part_vec_first = rnd() % 2;
        part_vec_ts = 3'(rnd());
        part_vec_char = {rnd(), rnd()};
      end
      part_edge();

      // slot 0 of the vector loaded SLOT0_DELAY edges ago
      if (k >= SLOT0_DELAY && (k - SLOT0_DELAY) % 4 == 0) begin
        int m = (k - SLOT0_DELAY) / 4;
        for (int p = 0; p < 16; p++) begin
          bit [ENTRY_BITS-1:0] e = entry[set_of[m]][p][char_of[m][p]];
          bit fire = valid[m];
          if (part_drv_fire[p] != fire || (fire && (part_drv_data[2*p +: 2] != 2'(e[3:0] - 1) || part_drv_vern[6*p +: 6] != e[11:6])))
            error($sformatf("partition: pin %0d in slot 0 of period %0d fired %0d data %0d vern %0d, expected %0d %0d %0d", p, m,
                            part_drv_fire[p], part_drv_data[2*p +: 2], part_drv_vern[6*p +: 6], fire, e[3:0] - 1, e[11:6]));
          drive_checks++;
        end
      end

      // fail results of the vector loaded FAIL_DELAY edges ago, held for four cycles
      if (k >= FAIL_DELAY) begin
        int m = (k - FAIL_DELAY) / 4;
        if (part_fail_valid != valid[m] || part_fail_mask != 0 || part_conflict)
          error($sformatf("partition: fail_valid %0d mask 0x%04h conflict %0d in cycle %0d of period %0d, expected %0d 0x0000 0",
                          part_fail_valid, part_fail_mask, part_conflict, (k - FAIL_DELAY) % 4, m, valid[m]));
        if (part_fail_valid && (k - FAIL_DELAY) % 4 == 0) fail_periods++;
      end
    end
    note($sformatf("partition: %0d slot-0 checks, fail_valid in %0d periods", drive_checks, fail_periods));
    @(negedge clk_fast);
    part_clock_on = 0;
  endtask

  // watchdog
  initial begin
    longint limit_ns = 3_000_000;
    void'($value$plusargs("timeout_ns=%d", limit_ns));
    #(real'(limit_ns));
    $display("BENCH FAIL: watchdog at %0t (test=%s)", $time, test_name);
    $finish;
  end

  initial begin
    longint seed_arg;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("error_limit=%d", error_limit));
    seed = 1;
    for (int k = 0; k < test_name.len(); k++) seed = seed * 31 + longint'(test_name[k]);
    if ($value$plusargs("seed=%d", seed_arg)) seed = seed_arg;
    if (test_name == "workload") scan_clock_on = 0;
    rng_state ^= seed * 64'h2545F4914F6CDD1D;
    level_rng_state ^= seed * 64'h9E3779B97F4A7C15;
    if (rng_state == 0) rng_state = 1;
    if (level_rng_state == 0) level_rng_state = 1;
    bench = new();
    bench.start_bench();
    case (test_name)
      "workload": bench.test_workload();
      "engine_reset": begin
        bench.test_engine_reset();
        bench.test_engine_reset_clocks();
        if (!$test$plusargs("no_cut_reads")) bench.test_engine_reset_reply();
      end
      "engine_reset_reply": bench.test_engine_reset_reply();
      "engine_reset_clocks": bench.test_engine_reset_clocks();
      "apb_reset": begin
        bench.test_apb_reset();
        bench.test_presetn_setup();
        bench.test_scan_apb();
      end
      "table_access": begin
        bench.test_table_access();
        test_partition_ports();
      end
      "underrun": bench.test_underrun();
      "log": bench.test_log();
      "compare": begin
        bench.test_compare();
        bench.test_conflicts();
      end
      "framing": bench.test_framing();
      "config": bench.test_config();
      "sequencer_hold": bench.test_sequencer_hold();
      "random": bench.test_random();
      "presetn_setup": bench.test_presetn_setup();
      "fail_limit": bench.test_fail_limit();
      default: error($sformatf("unknown test %s", test_name));
    endcase
    bench.wait_cycles(20);
    finished = 1;
    note($sformatf("%s: %0d pin events checked, %0d strobes answered, %0d apb accesses, %0d errors",
                   test_name, events_checked, strobes_seen, bench.apb_accesses, errors));
    foreach (repeats[key]) if (repeats[key] > 1) note($sformatf("mismatch '%s' seen %0d times", key, repeats[key]));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors (test=%s)", errors, test_name);
    $finish;
  end

endmodule
