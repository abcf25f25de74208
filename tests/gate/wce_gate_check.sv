`timescale 1ns/1ps

// The pins, tables and fail gather are read by name through the partition's
// hierarchy, which no netlist keeps, so these checks run on the RTL only.

package wce_gate_check_pkg;

  typedef struct {
    longint cycles;
    longint stopped;
    longint closings;
    longint openings;
    longint pe_edges;
    longint failures;
  } counts_t;

  counts_t counts [string];
  int failures = 0;

endpackage

module wce_gate_check (
  input wire        clk,
  input wire        rst_n,
  input wire        scan_en,
  input wire        pe_clk,
  input wire        core_clk,
  input wire        core_enable,
  input wire        entry_valid,
  input wire        window_clear,
  input wire [3:0]  access,
  input wire [15:0] pe_drv_fire,
  input wire [15:0] pe_stb_fire
);

  import wce_gate_check_pkg::*;

  localparam int SHOWN = 10;

  string name;
  bit reset_seen = 0;
  bit judged_before = 0;
  bit enable_before = 1;
  realtime clk_rise = 0;
  realtime pe_rise = -1;
  int shown [string];

  wire judging = reset_seen && rst_n;
  wire closed = judging && (core_enable === 1'b0);

  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_pin_check
      wire [3:0]  strobe_code = g_pin[p].u_pin.u_sched.strobe_code;
      wire        conflict = g_pin[p].u_pin.u_sched.conflict;
      wire [31:0] strobe_line = g_pin[p].u_pin.u_cmp.strobe_line;
      wire [3:0]  strobe_due = g_pin[p].u_pin.u_cmp.strobe_due;
      wire [7:0]  result_line = g_pin[p].u_pin.u_cmp.result_line;
      wire        fail = g_pin[p].u_pin.u_cmp.fail;

      always @(posedge clk) begin
        if (closed && !(strobe_code === 4'd0 && conflict === 1'b0 && strobe_line === 32'd0 && strobe_due === 4'd0
                        && result_line === 8'd0 && fail === 1'b0))
          report("closing", $sformatf({"core closed with pin %0d not idle (strobe_code %h, conflict %b, ",
                                       "strobe_line %h, strobe_due %h, result_line %h, fail %b)"},
                                      p, strobe_code, conflict, strobe_line, strobe_due, result_line, fail));
      end
    end
  endgenerate

  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_table_check
      wire ram_men = g_table[r].u_table.ram_men;
      wire ram_wen = g_table[r].u_table.ram_wen;
      wire ram_ren = g_table[r].u_table.ram_ren;

      always @(posedge clk) begin
        if (closed && !(ram_men === 1'b0 && ram_wen === 1'b0 && ram_ren === 1'b0))
          report("closing", $sformatf("core closed with table %0d RAM enables men %b, wen %b, ren %b",
                                      r, ram_men, ram_wen, ram_ren));
      end
    end
  endgenerate

  wire gather_idle = (u_gather.conflict_hold === 1'b0) && (u_gather.conflict_delay === 2'd0)
                   && (u_gather.valid_delay === 3'd0) && (u_gather.fail_valid === 1'b0)
                   && (u_gather.fail_mask === 16'd0) && (u_gather.conflict === 1'b0);

  wire pipeline_idle = (u_seq.read_stage === 7'd0) && (entry_valid === 1'b0);
  wire fire_idle = (pe_drv_fire === 16'd0) && (pe_stb_fire === 16'd0);
  wire access_active = (access !== 4'd0) || (u_seq.access_stage !== 3'd0);
  wire vector_active = (u_seq.cap_valid !== 1'b0) || (window_clear !== 1'b0);

  // named by the partition
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - $bits("u_gate_check") / 8 - 2);
    counts[name] = '{default: 0};
  end

  function automatic void report(string check, string message);
    counts[name].failures++;
    failures++;
    if (!shown.exists(check)) shown[check] = 0;
    shown[check]++;
    if (shown[check] <= SHOWN) $error("gate check %s: %s at %0t (%m)", check, message, $realtime);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1;
  end

  // Each edge is judged on the values of the cycle that it ends, where
  // core_enable decides whether the edge reaches core_clk.
  always @(posedge clk) begin
    clk_rise = $realtime;
    if (judging) begin
      counts[name].cycles++;

      if (core_enable !== 1'b1 && core_enable !== 1'b0)
        report("enable", $sformatf("core_enable is %b", core_enable));

      if (core_enable === 1'b0) begin
        counts[name].stopped++;
        if (judged_before && enable_before) counts[name].closings++;

        if (!gather_idle)
          report("closing", $sformatf({"core closed with the fail gather not idle (conflict_hold %b, conflict_delay %b, ",
                                       "valid_delay %b, fail_valid %b, fail_mask %h, conflict %b)"},
                                      u_gather.conflict_hold, u_gather.conflict_delay, u_gather.valid_delay,
                                      u_gather.fail_valid, u_gather.fail_mask, u_gather.conflict));
        if (!pipeline_idle)
          report("closing", $sformatf("core closed with read_stage %b and entry_valid %b",
                                      u_seq.read_stage, entry_valid));
        if (!fire_idle)
          report("closing", $sformatf("core closed with pe_drv_fire %h and pe_stb_fire %h",
                                      pe_drv_fire, pe_stb_fire));
      end else if (core_enable === 1'b1) begin
        if (judged_before && !enable_before) counts[name].openings++;
      end

      if (access_active && core_enable !== 1'b1)
        report("table access", $sformatf("access %b, access_stage %b with core_enable %b",
                                         access, u_seq.access_stage, core_enable));

      if (vector_active && core_enable !== 1'b1)
        report("opening", $sformatf("cap_valid %b, window_clear %b with core_enable %b",
                                    u_seq.cap_valid, window_clear, core_enable));

      judged_before = 1;
      enable_before = (core_enable === 1'b1);
    end else begin
      judged_before = 0;
    end
  end

  // the gated clock stays low while the gate is closed
  always @(posedge core_clk) begin
    if (closed && scan_en === 1'b0)
      report("gated clock", "core_clk rose with core_enable low");
  end

  // pe_clk goes on at every edge that the gate stops
  always @(posedge pe_clk) begin
    pe_rise = $realtime;
    if (closed) counts[name].pe_edges++;
  end

  always @(negedge clk) begin
    if (closed && pe_rise < clk_rise)
      report("pe_clk", $sformatf("no pe_clk edge since the clk edge at %0t", clk_rise));
  end

endmodule

// one line a partition and the run's verdict
module wce_gate_report;

  import wce_gate_check_pkg::*;

  final begin
    longint cycles;
    longint stopped;
    cycles = 0;
    stopped = 0;
    foreach (counts[name]) begin
      $display("gate count %s: %0d cycles, %0d stopped, %0d closings, %0d openings, %0d pe_clk edges stopped, %0d failed",
               name, counts[name].cycles, counts[name].stopped, counts[name].closings, counts[name].openings,
               counts[name].pe_edges, counts[name].failures);
      cycles += counts[name].cycles;
      stopped += counts[name].stopped;
      if (counts[name].pe_edges != counts[name].stopped) begin
        failures++;
        $display("gate check pe_clk: %s had %0d pe_clk edges in %0d stopped cycles", name, counts[name].pe_edges,
                 counts[name].stopped);
      end
    end
    if (failures == 0 && counts.num() > 0 && cycles > 0)
      $display("gate checks: PASS (%0d partitions, %0d cycles, %0d stopped)", counts.num(), cycles, stopped);
    else
      $display("gate checks: FAIL (%0d failed, %0d partitions, %0d cycles, %0d stopped)", failures, counts.num(), cycles,
               stopped);
  end

endmodule

bind wce_pgroup wce_gate_check u_gate_check (
  .clk          (clk),
  .rst_n        (rst_n),
  .scan_en      (scan_en),
  .pe_clk       (pe_clk),
  .core_clk     (core_clk),
  .core_enable  (core_enable),
  .entry_valid  (entry_valid),
  .window_clear (window_clear),
  .access       (access),
  .pe_drv_fire  (pe_drv_fire),
  .pe_stb_fire  (pe_stb_fire)
);

bind wce_top wce_gate_report u_gate_report ();
