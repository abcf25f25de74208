module wce_pin #(
  parameter TG = 5
) (
  input  wire              clk,
  input  wire              core_clk,
  input  wire              rst_n,
  input  wire              scan_en,
  input  wire              entry_load,
  input  wire [12*TG-1:0]  entry_in,
  input  wire              entry_valid,
  input  wire [1:0]        slot,
  input  wire              vec_edge,
  input  wire              window_clear,
  input  wire [2:0]        cmp_tap,
  output wire              pe_drv_fire,
  output wire [1:0]        pe_drv_data,
  output wire [5:0]        pe_drv_vern,
  output wire              pe_stb_fire,
  output wire [5:0]        pe_stb_vern,
  input  wire [3:0]        pe_cmp,
  output wire              conflict,
  output wire              fail,
  output wire              busy
);

  localparam WIDTH = 12 * TG;

  wire             entry_clk;
  reg  [WIDTH-1:0] entry;
  wire [3:0]       strobe_code;
  wire             cmp_busy;

  // entry register
  wce_clock_gate u_entry_gate (
    .clk     (clk),
    .enable  (entry_load),
    .scan_en (scan_en),
    .gclk    (entry_clk)
  );

  always @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= {WIDTH{1'b0}};
    end else begin
      entry <= entry_in;
    end
  end

  wce_pin_sched #(
    .TG (TG)
  ) u_sched (
    .clk         (clk),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .entry       (entry),
    .entry_valid (entry_valid),
    .slot        (slot),
    .pe_drv_fire (pe_drv_fire),
    .pe_drv_data (pe_drv_data),
    .pe_drv_vern (pe_drv_vern),
    .pe_stb_fire (pe_stb_fire),
    .pe_stb_vern (pe_stb_vern),
    .strobe_code (strobe_code),
    .conflict    (conflict)
  );

  wce_pin_cmp u_cmp (
    .clk         (clk),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .strobe_code (strobe_code),
    .cmp_tap     (cmp_tap),
    .vec_edge    (vec_edge),
    .window_clear (window_clear),
    .pe_cmp      (pe_cmp),
    .fail        (fail),
    .busy        (cmp_busy)
  );

  assign busy = cmp_busy | (|strobe_code) | conflict;

endmodule
