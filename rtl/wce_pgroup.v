module wce_pgroup #(
  parameter TG = 5
) (
  input  wire               clk,
  input  wire               rst_n,
  input  wire               scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  wire [3:0]         scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output wire [3:0]         scan_out,
  input  wire               vec_valid,
  input  wire               vec_first,
  input  wire [2:0]         vec_ts,
  input  wire [47:0]        vec_char,
  input  wire [1:0]         vec_phase,
  input  wire [3:0]         cmp_delay,
  input  wire               tbl_req,
  input  wire               tbl_write,
  input  wire [9:0]         tbl_addr,
  input  wire [12*TG-1:0]   tbl_wdata,
  output wire [12*TG-1:0]   tbl_rdata,
  output wire               tbl_ack,
  output wire               fail_valid,
  output wire [15:0]        fail_mask,
  output wire               conflict,
  output wire               pg_idle,
  output wire [15:0]        pe_drv_fire,
  output wire [31:0]        pe_drv_data,
  output wire [95:0]        pe_drv_vern,
  output wire [15:0]        pe_stb_fire,
  output wire [95:0]        pe_stb_vern,
  input  wire [63:0]        pe_cmp,
  output wire               pe_clk
);

  localparam WIDTH = 12 * TG;

  wire               read_valid;
  wire [31:0]        read_addr;
  wire [3:0]         access;
  wire               entry_load;
  wire [2:0]         hold_load;
  wire               core_enable;
  wire               core_clk;
  wire [15:0]        pin_busy;
  wire               gather_busy;
  wire               entry_valid;
  wire [1:0]         slot;
  wire               vec_edge;
  wire               window_clear;
  wire [2:0]         cmp_tap;
  wire [4*WIDTH-1:0] table_data;
  wire [16*WIDTH-1:0] entries;
  wire [15:0]        pin_conflict;
  wire [15:0]        pin_fail;

  // scan outputs stay low until the chains are stitched in layout
  assign scan_out = 4'd0;

  assign pe_clk = clk;

  // core clock
  // The gate stands after the pe_clk branch, so the forwarded clock, the port
  // registers and the sequencer run in every state.
  wce_clock_gate u_core_gate (
    .clk     (clk),
    .enable  (core_enable),
    .scan_en (scan_en),
    .gclk    (core_clk)
  );

  wce_pg_seq #(
    .TG (TG)
  ) u_seq (
    .clk         (clk),
    .core_clk    (core_clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .vec_valid   (vec_valid),
    .vec_first   (vec_first),
    .vec_ts      (vec_ts),
    .vec_char    (vec_char),
    .vec_phase   (vec_phase),
    .cmp_delay   (cmp_delay),
    .tbl_req     (tbl_req),
    .tbl_write   (tbl_write),
    .tbl_ram     (tbl_addr[9:8]),
    .table_data  (table_data),
    .pin_busy    (pin_busy),
    .gather_busy (gather_busy),
    .read_valid  (read_valid),
    .read_addr   (read_addr),
    .access      (access),
    .entry_load  (entry_load),
    .hold_load   (hold_load),
    .core_enable (core_enable),
    .entry_valid (entry_valid),
    .slot        (slot),
    .vec_edge    (vec_edge),
    .window_clear (window_clear),
    .cmp_tap     (cmp_tap),
    .tbl_rdata   (tbl_rdata),
    .tbl_ack     (tbl_ack),
    .pg_idle     (pg_idle)
  );

  // tables, pins 4r to 4r+3 each
  genvar r;
  generate
    for (r = 0; r < 4; r = r + 1) begin : g_table
      wce_table #(
        .TG (TG)
      ) u_table (
        .clk          (clk),
        .core_clk     (core_clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .hold_load    (hold_load),
        .read_valid   (read_valid),
        .read_addr    (read_addr[8*r +: 8]),
        .access       (access[r]),
        .access_write (tbl_write),
        .access_addr  (tbl_addr[7:0]),
        .access_wdata (tbl_wdata),
        .read_data    (table_data[WIDTH*r +: WIDTH]),
        .entries      (entries[4*WIDTH*r +: 4*WIDTH])
      );
    end
  endgenerate

  // pins
  genvar p;
  generate
    for (p = 0; p < 16; p = p + 1) begin : g_pin
      wce_pin #(
        .TG (TG)
      ) u_pin (
        .clk         (clk),
        .core_clk    (core_clk),
        .rst_n       (rst_n),
        .scan_en     (scan_en),
        .entry_load  (entry_load),
        .entry_in    (entries[WIDTH*p +: WIDTH]),
        .entry_valid (entry_valid),
        .slot        (slot),
        .vec_edge    (vec_edge),
        .window_clear (window_clear),
        .cmp_tap     (cmp_tap),
        .pe_drv_fire (pe_drv_fire[p]),
        .pe_drv_data (pe_drv_data[2*p +: 2]),
        .pe_drv_vern (pe_drv_vern[6*p +: 6]),
        .pe_stb_fire (pe_stb_fire[p]),
        .pe_stb_vern (pe_stb_vern[6*p +: 6]),
        .pe_cmp      (pe_cmp[4*p +: 4]),
        .conflict    (pin_conflict[p]),
        .fail        (pin_fail[p]),
        .busy        (pin_busy[p])
      );
    end
  endgenerate

  wce_fail_gather u_gather (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .vec_edge     (vec_edge),
    .slot         (slot),
    .entry_valid  (entry_valid),
    .pin_conflict (pin_conflict),
    .pin_fail     (pin_fail),
    .fail_valid   (fail_valid),
    .fail_mask    (fail_mask),
    .conflict     (conflict),
    .busy         (gather_busy)
  );

endmodule
