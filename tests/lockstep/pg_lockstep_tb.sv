`timescale 1ns/1ps

module pg_lockstep_tb;

  localparam int WIDTH = 60;
  localparam int PORTS = 13;
  localparam int REPORTED = 20;
  // The engine stops nine clk_vec edges after it takes a run's last vector, and
  // its first table request or compare delay write follows at the next clk_half
  // edge, two cycles into the eighth period after the bank presented the vector.
  localparam int DRAIN_PERIODS = 8;
  localparam int LONGEST_GAP = 20;
  localparam int ACCESS_LIMIT = 200;
  localparam string NAMES [PORTS] = '{"scan_out", "tbl_rdata", "tbl_ack", "fail_valid", "fail_mask", "conflict",
                                      "pg_idle", "pe_drv_fire", "pe_drv_data", "pe_drv_vern", "pe_stb_fire",
                                      "pe_stb_vern", "pe_clk"};

  // inputs, as registers of the top drive them
  reg              clk;
  reg              rst_n;
  reg              scan_en;
  reg  [3:0]       scan_in;
  reg              vec_valid;
  reg              vec_first;
  reg  [2:0]       vec_ts;
  reg  [47:0]      vec_char;
  reg  [1:0]       vec_phase;
  reg  [3:0]       cmp_delay;
  reg              tbl_req;
  reg              tbl_write;
  reg  [9:0]       tbl_addr;
  reg  [WIDTH-1:0] tbl_wdata;
  reg  [63:0]      pe_cmp;

  // release 2.0
  wire [3:0]       scan_out;
  wire [WIDTH-1:0] tbl_rdata;
  wire             tbl_ack;
  wire             fail_valid;
  wire [15:0]      fail_mask;
  wire             conflict;
  wire             pg_idle;
  wire [15:0]      pe_drv_fire;
  wire [31:0]      pe_drv_data;
  wire [95:0]      pe_drv_vern;
  wire [15:0]      pe_stb_fire;
  wire [95:0]      pe_stb_vern;
  wire             pe_clk;

  // release 1.2.1
  wire [3:0]       release_scan_out;
  wire [WIDTH-1:0] release_tbl_rdata;
  wire             release_tbl_ack;
  wire             release_fail_valid;
  wire [15:0]      release_fail_mask;
  wire             release_conflict;
  wire             release_pg_idle;
  wire [15:0]      release_pe_drv_fire;
  wire [31:0]      release_pe_drv_data;
  wire [95:0]      release_pe_drv_vern;
  wire [15:0]      release_pe_stb_fire;
  wire [95:0]      release_pe_stb_vern;
  wire             release_pe_clk;

  // Both copies are connected by name, so a port that either one gains or
  // loses without a signal here stops the elaboration.
  wce_pgroup u_new (.*);

  r121_wce_pgroup u_release (
    .*,
    .scan_out    (release_scan_out),
    .tbl_rdata   (release_tbl_rdata),
    .tbl_ack     (release_tbl_ack),
    .fail_valid  (release_fail_valid),
    .fail_mask   (release_fail_mask),
    .conflict    (release_conflict),
    .pg_idle     (release_pg_idle),
    .pe_drv_fire (release_pe_drv_fire),
    .pe_drv_data (release_pe_drv_data),
    .pe_drv_vern (release_pe_drv_vern),
    .pe_stb_fire (release_pe_stb_fire),
    .pe_stb_vern (release_pe_stb_vern),
    .pe_clk      (release_pe_clk)
  );

  // the new partition's core gate and windows
  wire        core_enable = u_new.u_seq.core_enable;
  wire [15:0] window_open;

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_window
      assign window_open[p] = u_new.g_pin[p].u_pin.u_cmp.window_open;
    end
  endgenerate

  initial clk = 1'b0;
  always #3.75 clk = ~clk;

  // comparison
  longint comparisons [PORTS];
  longint differences [PORTS];

  task automatic compare(int port, int width, realtime at, logic [95:0] ours, logic [95:0] theirs);
    comparisons[port]++;
    if (ours !== theirs) begin
      differences[port]++;
      if (differences.sum() <= REPORTED)
        $error("pg lockstep: %s differs at the clk edge of %0.3f ns: 2.0 %0d'h%0h, 1.2.1 %0d'h%0h", NAMES[port], at,
               width, ours, width, theirs);
    end
  endtask

  // Each edge's outputs are compared 100 ps after it, once every process of the
  // time step has run, so the order of the two copies' processes cannot matter.
  always @(clk) begin : compare_edge
    realtime at;
    at = $realtime;
    #0.1;
    compare(0, 4, at, scan_out, release_scan_out);
    compare(1, WIDTH, at, tbl_rdata, release_tbl_rdata);
    compare(2, 1, at, tbl_ack, release_tbl_ack);
    compare(3, 1, at, fail_valid, release_fail_valid);
    compare(4, 16, at, fail_mask, release_fail_mask);
    compare(5, 1, at, conflict, release_conflict);
    compare(6, 1, at, pg_idle, release_pg_idle);
    compare(7, 16, at, pe_drv_fire, release_pe_drv_fire);
    compare(8, 32, at, pe_drv_data, release_pe_drv_data);
    compare(9, 96, at, pe_drv_vern, release_pe_drv_vern);
    compare(10, 16, at, pe_stb_fire, release_pe_stb_fire);
    compare(11, 96, at, pe_stb_vern, release_pe_stb_vern);
    compare(12, 1, at, pe_clk, release_pe_clk);
  end

  // state for the next rising edge
  logic       ack_seen;
  logic       idle_seen;
  logic       core_seen;
  logic [15:0] window_seen;

  always @(negedge clk) begin
    ack_seen = tbl_ack;
    idle_seen = pg_idle;
    core_seen = core_enable;
    window_seen = window_open;
  end

  // counts
  longint cycles = 0;
  longint stopped_cycles = 0;
  longint closings = 0;
  longint openings = 0;
  longint mid_closings = 0;
  longint mid_reopenings = 0;
  longint mid_closings_window = 0;
  longint vectors = 0;
  longint delay_vectors [2:9];
  longint gaps [0:LONGEST_GAP];
  longint reads = 0;
  longint writes = 0;
  longint accesses_stopped = 0;
  longint accesses_after_reset = 0;
  longint accesses_cut = 0;
  longint delay_writes = 0;
  longint delay_writes_stopped = 0;
  longint resets = 0;
  longint resets_stopped = 0;
  longint resets_in_run = 0;
  longint drive_events = 0;
  longint strobe_events = 0;
  longint failing_results = 0;
  longint conflicts = 0;
  bit     stalled = 0;

  // run state of the stimulus
  bit     in_run = 0;
  int     run_vectors = 0;
  int     gap = 0;
  bit     closed_in_run = 0;
  bit     closed_with_window = 0;
  bit     reopen_due = 0;
  bit     core_before = 1;
  longint release_cycle = -10;

  // table handshake of the engine side
  typedef enum {HS_IDLE, HS_ACK, HS_RELEASE, HS_DONE} handshake_t;
  handshake_t hs_state = HS_IDLE;
  bit              hs_pending = 0;
  bit              hs_write;
  logic [9:0]      hs_addr;
  logic [WIDTH-1:0] hs_data;

  bit vector_edge;
  bit half_edge;

  function automatic logic [63:0] answers();
    logic [63:0] bits;
    for (int pin = 0; pin < 16; pin++) begin
      bits[4*pin] = $urandom_range(0, 1);
      bits[4*pin+1] = $urandom_range(0, 1);
      bits[4*pin+2] = $urandom_range(0, 7) != 0;
      bits[4*pin+3] = $urandom_range(0, 7) != 0;
    end
    return bits;
  endfunction

  task automatic handshake();
    case (hs_state)
      HS_IDLE:
        if (hs_pending && idle_seen) begin
          tbl_req <= 1'b1;
          tbl_write <= hs_write;
          tbl_addr <= hs_addr;
          if (hs_write) begin
            tbl_wdata <= hs_data;
            writes++;
          end else begin
            reads++;
          end
          if (!core_seen)
            accesses_stopped++;
          if (cycles - release_cycle == 1)
            accesses_after_reset++;
          hs_pending = 0;
          hs_state = HS_ACK;
        end
      HS_ACK:
        if (ack_seen) begin
          tbl_req <= 1'b0;
          hs_state = HS_RELEASE;
        end
      HS_RELEASE:
        if (!ack_seen)
          hs_state = HS_DONE;
      default:
        hs_state = HS_IDLE;
    endcase
  endtask

  // one clk edge
  task automatic tick();
    @(posedge clk);
    cycles++;
    if (!core_seen)
      stopped_cycles++;
    if (core_before && !core_seen) begin
      closings++;
      if (in_run && run_vectors > 0) begin
        closed_in_run = 1;
        closed_with_window = |window_seen;
      end
    end
    if (!core_before && core_seen) begin
      openings++;
      if (reopen_due) begin
        mid_reopenings++;
        reopen_due = 0;
      end
    end
    core_before = core_seen;
    drive_events += $countones(pe_drv_fire);
    strobe_events += $countones(pe_stb_fire);
    if (fail_valid && |fail_mask)
      failing_results++;
    if (fail_valid && conflict)
      conflicts++;

    vector_edge = rst_n && (vec_phase == 2'd3);
    half_edge = rst_n && vec_phase[0];
    pe_cmp <= answers();
    vec_phase <= rst_n ? vec_phase + 2'd1 : 2'd3;
    if (half_edge)
      handshake();
  endtask

  // one vector period
  task automatic present(bit valid, bit first, logic [2:0] ts, logic [47:0] chars);
    do tick(); while (!vector_edge);
    vec_valid <= valid;
    vec_first <= valid && first;
    if (valid) begin
      vec_ts <= ts;
      vec_char <= chars;
      vectors++;
      delay_vectors[cmp_delay]++;
      if (first) begin
        in_run = 1;
        run_vectors = 0;
        closed_in_run = 0;
      end else if (in_run) begin
        gaps[gap]++;
        if (closed_in_run) begin
          mid_closings++;
          if (closed_with_window)
            mid_closings_window++;
          reopen_due = 1;
          closed_in_run = 0;
        end
      end
      run_vectors++;
      gap = 0;
    end else if (in_run && gap < LONGEST_GAP) begin
      gap++;
    end
  endtask

  task automatic idle(int periods);
    repeat (periods) present(0, 0, vec_ts, vec_char);
  endtask

  // run end and drain
  task automatic end_run(int extra);
    in_run = 0;
    closed_in_run = 0;
    idle(DRAIN_PERIODS + extra);
  endtask

  task automatic reset_engine(int hold);
    tick();
    rst_n <= 1'b0;
    vec_phase <= 2'd3;
    vec_valid <= 1'b0;
    vec_first <= 1'b0;
    vec_ts <= 3'd0;
    vec_char <= 48'd0;
    cmp_delay <= 4'd4;
    tbl_req <= 1'b0;
    tbl_write <= 1'b0;
    tbl_addr <= 10'd0;
    tbl_wdata <= '0;
    if (hs_state != HS_IDLE || hs_pending)
      accesses_cut++;
    hs_state = HS_IDLE;
    hs_pending = 0;
    resets++;
    if (!core_seen)
      resets_stopped++;
    if (in_run)
      resets_in_run++;
    in_run = 0;
    closed_in_run = 0;
    reopen_due = 0;
    repeat (hold - 1) tick();
    tick();
    rst_n <= 1'b1;
    release_cycle = cycles;
  endtask

  task automatic start_access(bit write, logic [1:0] ram, logic [7:0] addr, logic [WIDTH-1:0] data);
    hs_write = write;
    hs_addr = {ram, addr};
    hs_data = data;
    hs_pending = 1;
  endtask

  task automatic finish_access();
    int waited = 0;
    while (hs_pending || hs_state != HS_IDLE) begin
      tick();
      waited++;
      if (waited == ACCESS_LIMIT && !stalled) begin
        $error("pg lockstep: table access to %0h not done after %0d cycles", hs_addr, ACCESS_LIMIT);
        stalled = 1;
      end
    end
  endtask

  task automatic access(bit write, logic [1:0] ram, logic [7:0] addr, logic [WIDTH-1:0] data);
    start_access(write, ram, addr, data);
    finish_access();
  endtask

  task automatic set_delay(int delay);
    do tick(); while (!half_edge);
    cmp_delay <= delay[3:0];
    delay_writes++;
    if (!core_seen)
      delay_writes_stopped++;
  endtask

  // table entries
  function automatic logic [WIDTH-1:0] generator(int g, int code, int slot);
    logic [WIDTH-1:0] entry = '0;
    entry[12*g +: 12] = {6'($urandom), 2'(slot), 4'(code)};
    return entry;
  endfunction

  function automatic logic [WIDTH-1:0] random_entry();
    logic [WIDTH-1:0] entry = '0;
    for (int g = 0; g < 5; g++)
      entry |= generator(g, $urandom_range(0, 12), $urandom_range(0, 3));
    return entry;
  endfunction

  // Timing set 7 holds fixed window and edge patterns, the same for every pin:
  // 1 opens low, 2 opens high late, 3 closes, 4 strobes low between drives,
  // 5 strobes high in the last slot, 6 closes and opens high, 7 makes a strobe
  // conflict.
  function automatic logic [WIDTH-1:0] pattern_entry(int char);
    case (char)
      1: return generator(0, 7, 0);
      2: return generator(1, 8, 3);
      3: return generator(0, 9, 1) | generator(2, 2, 0);
      4: return generator(0, 4, 2) | generator(1, 1, 0) | generator(3, 3, 3);
      5: return generator(4, 5, 3);
      6: return generator(0, 9, 0) | generator(1, 8, 3);
      7: return generator(0, 7, 1) | generator(1, 6, 1) | generator(2, 9, 2);
      default: return '0;
    endcase
  endfunction

  function automatic logic [WIDTH-1:0] table_entry(logic [7:0] addr);
    return addr[5:3] == 3'd7 ? pattern_entry(addr[2:0]) : random_entry();
  endfunction

  // characters from a set
  function automatic logic [47:0] chars_of(logic [7:0] allowed);
    logic [47:0] chars;
    for (int pin = 0; pin < 16; pin++) begin
      logic [2:0] char;
      do char = $urandom_range(0, 7); while (!allowed[char]);
      chars[3*pin +: 3] = char;
    end
    return chars;
  endfunction

  function automatic logic [47:0] random_chars();
    return {16'($urandom), 32'($urandom)};
  endfunction

  // an address outside timing set 7
  function automatic logic [7:0] random_addr();
    return {2'($urandom_range(0, 3)), 3'($urandom_range(0, 6)), 3'($urandom_range(0, 7))};
  endfunction

  function automatic int random_gap();
    int pick = $urandom_range(0, 19);
    if (pick < 13)
      return 0;
    if (pick < 16)
      return $urandom_range(1, 6);
    return $urandom_range(7, LONGEST_GAP);
  endfunction

  // random run, at times cut by reset
  task automatic random_run(int length, bit may_reset);
    int cut = may_reset && $urandom_range(0, 5) == 0 ? $urandom_range(0, length - 1) : -1;
    for (int v = 0; v < length; v++) begin
      logic [2:0] ts = $urandom_range(0, 7);
      if (v > 0)
        idle(random_gap());
      if (v == cut) begin
        repeat ($urandom_range(0, 6)) tick();
        reset_engine($urandom_range(16, 30));
        return;
      end
      present(1, v == 0, ts, ts == 3'd7 ? random_chars() : random_chars());
    end
    end_run($urandom_range(0, 6));
  endtask

  // window open across a gap
  task automatic window_run(int gap_periods);
    present(1, 1, 3'd7, chars_of(8'b0100_0110));
    idle(gap_periods);
    present(1, 0, 3'd7, chars_of(8'b0111_1001));
    idle(random_gap());
    present(1, 0, 3'd7, chars_of(8'b0100_0110));
    if ($urandom_range(0, 1))
      present(1, 0, $urandom_range(0, 6), random_chars());
    end_run($urandom_range(0, 3));
  endtask

  // run ending in a last-slot strobe
  task automatic late_strobe_run(int length);
    for (int v = 0; v < length; v++) begin
      if (v > 0)
        idle(random_gap());
      present(1, v == 0, 3'($urandom_range(0, 6)), random_chars());
    end
    present(1, 0, 3'd7, chars_of(8'b0010_0000));
    end_run($urandom_range(0, 4));
  endtask

  task automatic stopped_actions();
    repeat ($urandom_range(0, 3)) begin
      case ($urandom_range(0, 3))
        0: access(1, $urandom_range(0, 3), random_addr(),
                  random_entry());
        1: access(0, $urandom_range(0, 3), $urandom_range(0, 255), '0);
        2: set_delay($urandom_range(2, 9));
        default: idle($urandom_range(0, 10));
      endcase
    end
  endtask

  int seed;
  int runs;

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    if (!$value$plusargs("runs=%d", runs))
      runs = 2000;
    for (int d = 2; d <= 9; d++)
      delay_vectors[d] = 0;
    for (int g = 0; g <= LONGEST_GAP; g++)
      gaps[g] = 0;
    for (int port = 0; port < PORTS; port++) begin
      comparisons[port] = 0;
      differences[port] = 0;
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    scan_in = $urandom;
    vec_valid = 1'b0;
    vec_first = 1'b0;
    vec_ts = 3'd0;
    vec_char = 48'd0;
    vec_phase = 2'd3;
    cmp_delay = 4'd4;
    tbl_req = 1'b0;
    tbl_write = 1'b0;
    tbl_addr = 10'd0;
    tbl_wdata = '0;
    pe_cmp = answers();
    ack_seen = 1'b0;
    idle_seen = 1'b1;
    core_seen = 1'b1;
    window_seen = '0;
    repeat (20) tick();
    tick();
    rst_n <= 1'b1;
    release_cycle = cycles;

    // full tables, from the first cycle after reset
    for (int ram = 0; ram < 4; ram++)
      for (int addr = 0; addr < 256; addr++)
        access(1, ram, addr, table_entry(addr));

    // read back while stopped
    for (int ram = 0; ram < 4; ram++)
      for (int addr = 0; addr < 256; addr++) begin
        access(0, ram, addr, '0);
        if ($urandom_range(0, 15) == 0)
          idle($urandom_range(1, 4));
      end
    idle(2);

    // window gaps at every compare delay
    for (int delay = 2; delay <= 9; delay++) begin
      set_delay(delay);
      idle(2);
      for (int g = 0; g <= LONGEST_GAP; g++) begin
        window_run(g);
        if ($urandom_range(0, 3) == 0)
          access($urandom_range(0, 1), $urandom_range(0, 3), random_addr(), random_entry());
        idle(2);
      end
    end

    // late strobe, then a new delay
    for (int from = 2; from <= 9; from++)
      for (int to = 2; to <= 9; to++)
        if (to != from) begin
          set_delay(from);
          idle(2);
          late_strobe_run($urandom_range(1, 4));
          set_delay(to);
          if ($urandom_range(0, 1))
            access(0, $urandom_range(0, 3), $urandom_range(0, 255), '0);
          else
            idle($urandom_range(0, 8));
          idle(2);
          random_run($urandom_range(1, 6), 0);
        end

    // resets in a gap, an access and a vector
    for (int round = 0; round < 24; round++) begin
      present(1, 1, 3'd7, chars_of(8'b0100_0110));
      case (round % 4)
        0: begin
          idle($urandom_range(8, LONGEST_GAP));
          repeat ($urandom_range(0, 3)) tick();
          reset_engine($urandom_range(16, 40));
        end
        1: begin
          end_run($urandom_range(0, 4));
          start_access($urandom_range(0, 1), $urandom_range(0, 3), random_addr(), random_entry());
          repeat ($urandom_range(1, 14)) tick();
          reset_engine($urandom_range(16, 40));
        end
        2: begin
          present(1, 0, $urandom_range(0, 6), random_chars());
          repeat ($urandom_range(0, 12)) tick();
          reset_engine($urandom_range(16, 40));
        end
        default: begin
          end_run($urandom_range(6, 12));
          repeat ($urandom_range(0, 3)) tick();
          reset_engine($urandom_range(16, 40));
        end
      endcase
      access($urandom_range(0, 1), round % 4, random_addr(), random_entry());
      if (round % 3 == 0)
        set_delay($urandom_range(2, 9));
      idle(2);
      random_run($urandom_range(2, 8), 0);
    end

    // random runs
    for (int run = 0; run < runs; run++) begin
      stopped_actions();
      idle($urandom_range(2, 4));
      random_run($urandom_range(1, 30), 1);
      if ($urandom_range(0, 19) == 0) begin
        repeat ($urandom_range(0, 40)) tick();
        reset_engine($urandom_range(16, 40));
        if ($urandom_range(0, 1))
          access($urandom_range(0, 1), $urandom_range(0, 3), random_addr(), random_entry());
      end
    end
    idle(12);
    $finish;
  end

  final begin
    for (int port = 0; port < PORTS; port++)
      $display("pg lockstep port %s: %0d comparisons, %0d differences", NAMES[port], comparisons[port],
               differences[port]);
    $display("pg lockstep cycles: %0d, core stopped in %0d", cycles, stopped_cycles);
    $display("pg lockstep core gate: %0d closings, %0d openings", closings, openings);
    $display("pg lockstep mid-run: %0d closings, %0d reopenings, %0d closings with a window open", mid_closings,
             mid_reopenings, mid_closings_window);
    $display("pg lockstep vectors: %0d, %0d drive and %0d strobe events, %0d cycles with a failing result, %0d with a conflict",
             vectors, drive_events, strobe_events, failing_results, conflicts);
    for (int d = 2; d <= 9; d++)
      $display("pg lockstep vectors at compare delay %0d: %0d", d, delay_vectors[d]);
    for (int g = 0; g <= LONGEST_GAP; g++)
      $display("pg lockstep gaps of %0d periods%s: %0d", g, g == LONGEST_GAP ? " or more" : "", gaps[g]);
    $display("pg lockstep table accesses: %0d writes, %0d reads, %0d with the core stopped, %0d in the first cycle after reset, %0d cut by reset",
             writes, reads, accesses_stopped, accesses_after_reset, accesses_cut);
    $display("pg lockstep compare delay writes: %0d, %0d with the core stopped", delay_writes, delay_writes_stopped);
    $display("pg lockstep resets: %0d, %0d with the core stopped, %0d in a run", resets, resets_stopped,
             resets_in_run);
    if (differences.sum() == 0 && comparisons.sum() > 0 && mid_closings > 0 && !stalled)
      $display("pg lockstep: PASS (%0d cycles, %0d comparisons, 0 differences, %0d mid-run closings)", cycles,
               comparisons.sum(), mid_closings);
    else
      $display("pg lockstep: FAIL (%0d cycles, %0d comparisons, %0d differences, %0d mid-run closings%s)", cycles,
               comparisons.sum(), differences.sum(), mid_closings, stalled ? ", a table access stalled" : "");
  end

endmodule
