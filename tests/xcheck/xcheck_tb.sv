package xcheck_gate_pkg;

  int looks [string];
  int unknown [string];
  int reset_looks [string];
  int reset_unknown [string];

  function automatic void look(string name, bit in_reset, logic enable, logic latch, logic gclk);
    bit bad;
    bad = $isunknown({enable, latch, gclk});
    if (in_reset && !reset_unknown.exists(name)) reset_unknown[name] = 0;
    if (!in_reset && !unknown.exists(name)) unknown[name] = 0;
    if (in_reset) begin
      reset_looks[name]++;
      if (bad && reset_unknown[name]++ == 0)
        $display("xcheck: gate %s in reset: enable %b latch %b gated clock %b at %0t", name, enable, latch, gclk,
                 $realtime);
    end else begin
      looks[name]++;
      if (bad && unknown[name]++ == 0)
        $display("xcheck: gate %s: enable %b latch %b gated clock %b at %0t", name, enable, latch, gclk, $realtime);
    end
  endfunction

endpackage

// every clock gate of the design, at each clock edge once both resets have acted
module xcheck_gate (
  input wire clk,
  input wire enable,
  input wire latch,
  input wire gclk
);

  timeunit 1ns;
  timeprecision 1ps;

  string name;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - $bits("u_xcheck") / 8 - 2);
    xcheck_gate_pkg::looks[name] = 0;
    xcheck_gate_pkg::unknown[name] = 0;
  end

  always @(clk) begin
    if (xcheck_tb.checking) begin
      #1 xcheck_gate_pkg::look(name, 1'b0, enable, latch, gclk);
    end
  end

endmodule

// The partition's gates are judged from the first low phase of clk in its
// reset, where every latch must take the reset value of its enable.
module xcheck_partition_gates (
  input wire clk,
  input wire rst_n
);

  timeunit 1ns;
  timeprecision 1ps;

  string partition;
  bit acted = 0;

  initial begin
    partition = $sformatf("%m");
    partition = partition.substr(0, partition.len() - $bits("u_xcheck_gates") / 8 - 2);
  end

  always @(negedge clk) begin
    if (rst_n === 1'b0) acted = 1;
  end

  always @(clk) begin
    if (acted) begin
      #1;
      xcheck_gate_pkg::look({partition, ".u_core_gate"}, 1'b1, u_core_gate.enable,
                            u_core_gate.u_cell.int_fwire_int_GATE, u_core_gate.gclk);
      xcheck_gate_pkg::look({partition, ".u_seq.u_capture_gate"}, 1'b1, u_seq.u_capture_gate.enable,
                            u_seq.u_capture_gate.u_cell.int_fwire_int_GATE, u_seq.u_capture_gate.gclk);
    end
  end

  genvar r, k, p;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_table_gates
      always @(clk) begin
        if (acted) begin
          #1 xcheck_gate_pkg::look($sformatf("%s.g_table[%0d].u_table.u_din_gate", partition, r), 1'b1,
                                   g_table[r].u_table.u_din_gate.enable,
                                   g_table[r].u_table.u_din_gate.u_cell.int_fwire_int_GATE,
                                   g_table[r].u_table.u_din_gate.gclk);
        end
      end
      for (k = 0; k < 3; k = k + 1) begin : g_hold_gates
        always @(clk) begin
          if (acted) begin
            #1 xcheck_gate_pkg::look($sformatf("%s.g_table[%0d].u_table.g_hold[%0d].u_gate", partition, r, k), 1'b1,
                                     g_table[r].u_table.g_hold[k].u_gate.enable,
                                     g_table[r].u_table.g_hold[k].u_gate.u_cell.int_fwire_int_GATE,
                                     g_table[r].u_table.g_hold[k].u_gate.gclk);
          end
        end
      end
    end
    for (p = 0; p < 16; p = p + 1) begin : g_pin_gates
      always @(clk) begin
        if (acted) begin
          #1 xcheck_gate_pkg::look($sformatf("%s.g_pin[%0d].u_pin.u_entry_gate", partition, p), 1'b1,
                                   g_pin[p].u_pin.u_entry_gate.enable,
                                   g_pin[p].u_pin.u_entry_gate.u_cell.int_fwire_int_GATE,
                                   g_pin[p].u_pin.u_entry_gate.gclk);
        end
      end
    end
  endgenerate

endmodule

module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_CYCLES = 16;
  localparam int PRESET_CYCLES = 6;
  localparam int IDLE_CYCLES = 200;

  logic         clk_fast = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         presetn = 1'b0;

  wire          seq_clk;
  wire          seq_ready;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  wire  [19:0]  scan_out;
  wire  [63:0]  pe_drv_fire;
  wire  [127:0] pe_drv_data;
  wire  [383:0] pe_drv_vern;
  wire  [63:0]  pe_stb_fire;
  wire  [383:0] pe_stb_vern;
  wire  [3:0]   pe_clk;

  bit           checking = 1'b0;
  int           samples = 0;
  int           failures = 0;
  int           unknown [string];

  always #3.75 clk_fast = ~clk_fast;
  always #10 pclk = ~pclk;

  // functional mode, every other input low
  wce_top u_dut (
    .clk_fast    (clk_fast),
    .rst_n       (rst_n),
    .seq_clk     (seq_clk),
    .seq_ready   (seq_ready),
    .seq_valid   (1'b0),
    .seq_first   (1'b0),
    .seq_data    ('0),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (1'b0),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out),
    .pe_drv_fire (pe_drv_fire),
    .pe_drv_data (pe_drv_data),
    .pe_drv_vern (pe_drv_vern),
    .pe_stb_fire (pe_stb_fire),
    .pe_stb_vern (pe_stb_vern),
    .pe_cmp      ('0),
    .pe_clk      (pe_clk)
  );

  function automatic bit known(string name, logic [127:0] value, int width);
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        if (!unknown.exists(name)) begin
          $display("xcheck: %s[%0d] is %b at %0t", name, i, value[i], $realtime);
          unknown[name] = 0;
        end
        unknown[name]++;
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic judge();
    bit good;
    good = known("seq_ready", seq_ready, 1);
    good &= known("seq_clk", seq_clk, 1);
    good &= known("apb_pready", apb_pready, 1);
    good &= known("apb_pslverr", apb_pslverr, 1);
    good &= known("pe_drv_fire", pe_drv_fire, 64);
    good &= known("pe_stb_fire", pe_stb_fire, 64);
    good &= known("pe_clk", pe_clk, 4);
    good &= known("scan_out", scan_out, 20);
    good &= known("pe_drv_data", pe_drv_data, 128);
    samples++;
    if (!good) failures++;
  endtask

  // every change of a control output once reset has acted, and each clock edge
  always @(seq_ready, seq_clk, apb_pready, apb_pslverr, pe_drv_fire, pe_stb_fire, pe_clk, scan_out,
           pe_drv_data) begin
    if (checking) begin
      #0 judge();
    end
  end

  always @(negedge clk_fast) begin
    if (checking) begin
      judge();
    end
  end

  // every gate seen and known in every look, and the partitions' gates from
  // their reset on
  int gate_failures = 0;

  task automatic judge_gates();
    int gate_looks = 0;
    int reset_looks = 0;
    foreach (xcheck_gate_pkg::looks[name]) begin
      gate_looks += xcheck_gate_pkg::looks[name];
      if (xcheck_gate_pkg::looks[name] == 0) begin
        $display("xcheck: gate %s never clocked", name);
        gate_failures++;
      end else if (xcheck_gate_pkg::unknown[name] != 0) begin
        $display("xcheck: gate %s unknown in %0d of %0d looks", name, xcheck_gate_pkg::unknown[name],
                 xcheck_gate_pkg::looks[name]);
        gate_failures++;
      end
    end
    foreach (xcheck_gate_pkg::reset_looks[name]) begin
      reset_looks += xcheck_gate_pkg::reset_looks[name];
      if (!xcheck_gate_pkg::looks.exists(name)) begin
        $display("xcheck: gate %s is not a clock gate of the design", name);
        gate_failures++;
      end else if (xcheck_gate_pkg::reset_unknown[name] != 0) begin
        $display("xcheck: gate %s unknown in %0d of %0d looks from its reset", name, xcheck_gate_pkg::reset_unknown[name],
                 xcheck_gate_pkg::reset_looks[name]);
        gate_failures++;
      end
    end
    if (xcheck_gate_pkg::looks.num() == 0 || xcheck_gate_pkg::reset_looks.num() == 0) begin
      $display("xcheck: no clock gates seen");
      gate_failures++;
    end
    $display("xcheck: %0d clock gates in %0d looks, %0d of them in the partitions in %0d looks from their reset",
             xcheck_gate_pkg::looks.num(), gate_looks, xcheck_gate_pkg::reset_looks.num(), reset_looks);
  endtask

  initial begin
    realtime started;

    // the sources' assertions read registers that are unknown until the resets act
    $timeformat(-9, 2, " ns", 0);
    $assertoff;

    // both resets held past their minimum widths before the first look
    fork
      repeat (8) @(posedge clk_fast);
      repeat (4) @(posedge pclk);
    join
    @(negedge clk_fast);
    started = $realtime;
    checking = 1'b1;
    $asserton;
    judge();

    fork
      begin
        repeat (RESET_CYCLES - 8) @(posedge clk_fast);
        @(negedge clk_fast);
        rst_n = 1'b1;
      end
      begin
        repeat (PRESET_CYCLES - 4) @(posedge pclk);
        @(negedge pclk);
        presetn = 1'b1;
      end
    join

    repeat (IDLE_CYCLES) @(posedge clk_fast);
    @(negedge clk_fast);
    checking = 1'b0;

    judge_gates();

    if (failures != 0 || gate_failures != 0) begin
      foreach (unknown[name]) begin
        $display("xcheck: %s unknown in %0d looks", name, unknown[name]);
      end
      $display("xcheck: FAIL, unknown control outputs in %0d of %0d looks from %0t, %0d clock gates unknown or unseen",
               failures, samples, started, gate_failures);
      $error("xcheck failed");
    end else begin
      $display("xcheck: PASS, control outputs known in %0d looks from %0t to %0t", samples, started, $realtime);
    end
    $finish;
  end

endmodule

bind wce_clock_gate xcheck_gate u_xcheck (
  .clk    (clk),
  .enable (enable),
  .latch  (u_cell.int_fwire_int_GATE),
  .gclk   (gclk)
);

bind wce_pgroup xcheck_partition_gates u_xcheck_gates (
  .clk   (clk),
  .rst_n (rst_n)
);
