`timescale 1ns/1ps

module wce_lockstep (
  input          clk_fast,
  input          rst_n,
  input          seq_valid,
  input          seq_first,
  input  [97:0]  seq_data,
  input          pclk,
  input          presetn,
  input          apb_psel,
  input          apb_penable,
  input          apb_pwrite,
  input  [15:0]  apb_paddr,
  input  [31:0]  apb_pwdata,
  input          scan_clk,
  input          scan_mode,
  input          scan_en,
  input  [19:0]  scan_in,
  input  [255:0] pe_cmp,
  input          seq_clk,
  input          seq_ready,
  input  [31:0]  apb_prdata,
  input          apb_pready,
  input          apb_pslverr,
  input  [19:0]  scan_out,
  input  [63:0]  pe_drv_fire,
  input  [127:0] pe_drv_data,
  input  [383:0] pe_drv_vern,
  input  [63:0]  pe_stb_fire,
  input  [383:0] pe_stb_vern,
  input  [3:0]   pe_clk,
  input          rst_eng_n
);

  localparam int PORTS = 12;
  localparam int REPORTED = 20;
  localparam string NAMES [PORTS] = '{"seq_clk", "seq_ready", "apb_prdata", "apb_pready", "apb_pslverr", "scan_out",
                                      "pe_drv_fire", "pe_drv_data", "pe_drv_vern", "pe_stb_fire", "pe_stb_vern",
                                      "pe_clk"};

  wire         release_seq_clk;
  wire         release_seq_ready;
  wire [31:0]  release_apb_prdata;
  wire         release_apb_pready;
  wire         release_apb_pslverr;
  wire [19:0]  release_scan_out;
  wire [63:0]  release_pe_drv_fire;
  wire [127:0] release_pe_drv_data;
  wire [383:0] release_pe_drv_vern;
  wire [63:0]  release_pe_stb_fire;
  wire [383:0] release_pe_stb_vern;
  wire [3:0]   release_pe_clk;

  longint comparisons [PORTS];
  longint differences [PORTS];
  longint held_low = 0;

  // release 1.2.1 on the same inputs
  r121_wce_top u_release (
    .clk_fast    (clk_fast),
    .rst_n       (rst_n),
    .seq_clk     (release_seq_clk),
    .seq_ready   (release_seq_ready),
    .seq_valid   (seq_valid),
    .seq_first   (seq_first),
    .seq_data    (seq_data),
    .pclk        (pclk),
    .presetn     (presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (release_apb_prdata),
    .apb_pready  (release_apb_pready),
    .apb_pslverr (release_apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (release_scan_out),
    .pe_drv_fire (release_pe_drv_fire),
    .pe_drv_data (release_pe_drv_data),
    .pe_drv_vern (release_pe_drv_vern),
    .pe_stb_fire (release_pe_stb_fire),
    .pe_stb_vern (release_pe_stb_vern),
    .pe_cmp      (pe_cmp),
    .pe_clk      (release_pe_clk)
  );

  function automatic void agreed(int port);
    comparisons[port]++;
  endfunction

  function automatic void agreed_seq_clk();
    comparisons[0]++;
    if (seq_clk !== release_seq_clk) held_low++;
  endfunction

  function automatic void differed(int port, int width, logic [383:0] ours, logic [383:0] theirs);
    logic [383:0] bits = ours ^ theirs;
    int first = 0;
    comparisons[port]++;
    differences[port]++;
    while (first < width && bits[first] === 1'b0) first++;
    if (differences.sum() <= REPORTED)
      $error("lockstep: %s differs at %0.3f ns: now %0d'h%0h, 1.2.1 %0d'h%0h, first bit %0d", NAMES[port], $realtime,
             width, ours, width, theirs, first);
  endfunction

  // Each port is compared when its value has settled in a time step. A deferred
  // assertion matures only on the last pass of its block in the step, so a value
  // seen in an earlier delta is never compared.
  // seq_clk stays low while the engine is in reset, from the edge where it
  // enters reset, at which 1.2.1 could still raise it once
  always @(seq_clk or release_seq_clk)
    assert #0 (seq_clk === release_seq_clk || (seq_clk === 1'b0 && rst_eng_n !== 1'b1)) agreed_seq_clk();
    else differed(0, 1, seq_clk, release_seq_clk);
  always @(seq_ready or release_seq_ready)
    assert #0 (seq_ready === release_seq_ready) agreed(1); else differed(1, 1, seq_ready, release_seq_ready);
  always @(apb_prdata or release_apb_prdata)
    assert #0 (apb_prdata === release_apb_prdata) agreed(2); else differed(2, 32, apb_prdata, release_apb_prdata);
  always @(apb_pready or release_apb_pready)
    assert #0 (apb_pready === release_apb_pready) agreed(3); else differed(3, 1, apb_pready, release_apb_pready);
  always @(apb_pslverr or release_apb_pslverr)
    assert #0 (apb_pslverr === release_apb_pslverr) agreed(4); else differed(4, 1, apb_pslverr, release_apb_pslverr);
  always @(scan_out or release_scan_out)
    assert #0 (scan_out === release_scan_out) agreed(5); else differed(5, 20, scan_out, release_scan_out);
  always @(pe_drv_fire or release_pe_drv_fire)
    assert #0 (pe_drv_fire === release_pe_drv_fire) agreed(6); else differed(6, 64, pe_drv_fire, release_pe_drv_fire);
  always @(pe_drv_data or release_pe_drv_data)
    assert #0 (pe_drv_data === release_pe_drv_data) agreed(7); else differed(7, 128, pe_drv_data, release_pe_drv_data);
  always @(pe_drv_vern or release_pe_drv_vern)
    assert #0 (pe_drv_vern === release_pe_drv_vern) agreed(8); else differed(8, 384, pe_drv_vern, release_pe_drv_vern);
  always @(pe_stb_fire or release_pe_stb_fire)
    assert #0 (pe_stb_fire === release_pe_stb_fire) agreed(9); else differed(9, 64, pe_stb_fire, release_pe_stb_fire);
  always @(pe_stb_vern or release_pe_stb_vern)
    assert #0 (pe_stb_vern === release_pe_stb_vern) agreed(10); else differed(10, 384, pe_stb_vern, release_pe_stb_vern);
  always @(pe_clk or release_pe_clk)
    assert #0 (pe_clk === release_pe_clk) agreed(11); else differed(11, 4, pe_clk, release_pe_clk);

  // one line a port, then the verdict
  final begin
    for (int port = 0; port < PORTS; port++)
      $display("lockstep port %s: %0d comparisons, %0d differences", NAMES[port], comparisons[port], differences[port]);
    $display("lockstep: seq_clk held low in reset where 1.2.1 was not %0d times", held_low);
    if (differences.sum() == 0 && comparisons.sum() > 0)
      $display("lockstep: PASS (%0d comparisons, 0 differences)", comparisons.sum());
    else
      $display("lockstep: FAIL (%0d comparisons, %0d differences)", comparisons.sum(), differences.sum());
  end

endmodule

bind wce_top wce_lockstep u_lockstep (.*);
