`timescale 1ns/1ps

// The APB slave's transfer state at each pclk edge in the window given by
// +trace_from= and +trace_to= (ns), as sampled by that edge. It reads the
// held-transfer names of the presetn fix, so it binds only to that RTL, and
// no bench run lists it.
module wce_apb_trace (
  input logic        pclk,
  input logic        rst_apb_n,
  input logic        apb_psel,
  input logic [15:0] apb_paddr,
  input logic [2:0]  apb_state,
  input logic        start_engine,
  input logic        held_access,
  input logic        held_issued,
  input logic        resume,
  input logic        issue,
  input logic        request_free,
  input logic        apb_pready,
  input logic        apb_pslverr
);

  real from_ns = 0.0;
  real to_ns = 0.0;

  initial begin
    void'($value$plusargs("trace_from=%f", from_ns));
    void'($value$plusargs("trace_to=%f", to_ns));
  end

  always @(posedge pclk)
    if ($realtime >= from_ns && $realtime <= to_ns)
      $display("TRACE %9.1f rst_apb_n %0d psel %0d paddr %04h state %0d start_engine %0d held_access %0d held_issued %0d resume %0d issue %0d request_free %0d pready %0d pslverr %0d",
               $realtime, rst_apb_n, apb_psel, apb_paddr, apb_state, start_engine, held_access, held_issued, resume, issue,
               request_free, apb_pready, apb_pslverr);

endmodule

bind wce_apb wce_apb_trace u_trace (.*);
