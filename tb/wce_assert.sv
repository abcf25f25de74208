`timescale 1ns/1ps

// These checkers are bound into the RTL and compiled with it by
// tb/run_assertions.sh. The netlists keep none of the names they read, and
// the sign-off bench may not reach inside the design, so neither build of the
// bench lists this file.
//
// Each checker judges from the first clock edge that finds its reset
// asserted, so a random start is never judged before the reset has acted.

package wce_assert_pkg;
  longint phase_checks = 0;
  longint delay_checks = 0;
  longint access_checks = 0;
  longint transfer_checks = 0;
  longint issue_checks = 0;
  longint held_checks = 0;
  int failures = 0;
endpackage

module wce_clkgen_assert (
  input logic       clk_root,
  input logic       rst_eng_n,
  input logic       scan_mode,
  input logic [1:0] vec_phase,
  input logic       half_q,
  input logic       vec_q
);

  import wce_assert_pkg::*;

  bit reset_seen = 0;

  always @(posedge clk_root) begin
    if (!rst_eng_n) reset_seen <= 1;
  end

  // vec_phase in step with the divider
  always @(posedge clk_root) begin
    if (reset_seen && rst_eng_n && !scan_mode) begin
      phase_checks++;
      assert (vec_phase == {~vec_q, ~half_q})
      else begin
        failures++;
        $error("assertion vec_phase: %0d where the divider phase is %0d (%m)", vec_phase, {~vec_q, ~half_q});
      end
    end
  end

endmodule

module wce_pg_seq_assert (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] cmp_delay,
  input logic       access_start,
  input logic [6:0] read_stage,
  input logic       cap_valid
);

  import wce_assert_pkg::*;

  bit reset_seen = 0;

  always @(posedge clk) begin
    if (!rst_n) reset_seen <= 1;
  end

  // compare delay
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      delay_checks++;
      assert (cmp_delay >= 4'd2 && cmp_delay <= 4'd9)
      else begin
        failures++;
        $error("assertion cmp_delay: %0d is outside 2 to 9 (%m)", cmp_delay);
      end
    end
  end

  // table access only with the read pipeline empty
  always @(posedge clk) begin
    if (reset_seen && rst_n && access_start) begin
      access_checks++;
      assert (read_stage == 7'd0 && !cap_valid)
      else begin
        failures++;
        $error("assertion table access: starts with read_stage %b and cap_valid %0d (%m)", read_stage, cap_valid);
      end
    end
  end

endmodule

module wce_apb_assert (
  input logic pclk,
  input logic rst_eng_pclk_n,
  input logic apb_psel,
  input logic apb_penable,
  input logic apb_pready,
  input logic [2:0] apb_state,
  input logic issue,
  input logic held_access,
  input logic held_issued
);

  import wce_assert_pkg::*;

  // waiting state, as coded in wce_apb
  localparam logic [2:0] APB_QUEUE = 3'd1;

  bit reset_seen = 0;
  int issued = 0;

  always @(posedge pclk) begin
    if (!rst_eng_pclk_n) reset_seen <= 1;
  end

  // one engine access per transfer, whatever presetn does
  always @(posedge pclk) begin
    if (reset_seen && rst_eng_pclk_n && issue === 1'b1) issued = issued + 1;
    if (reset_seen && apb_psel !== 1'b1) issued = 0;
    else if (reset_seen && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      transfer_checks++;
      assert (issued <= 1)
      else begin
        failures++;
        $error("assertion single service: the transfer that ended at %0t issued %0d engine accesses (%m)", $realtime, issued);
      end
      issued = 0;
    end
  end

  // with apb_psel low, only a waiting access is issued (a transfer dropped
  // as presetn takes hold), and only for a transfer kept as an engine access
  always @(posedge pclk) begin
    if (reset_seen && issue === 1'b1) begin
      issue_checks++;
      assert (apb_psel === 1'b1 || apb_state === APB_QUEUE)
      else begin
        failures++;
        $error("assertion issue without apb_psel: issued with apb_psel %b in state %0d (%m)", apb_psel, apb_state);
      end
    end
    if (reset_seen && held_issued === 1'b1) begin
      held_checks++;
      assert (held_access === 1'b1)
      else begin
        failures++;
        $error("assertion held issued: held_issued set with held_access %b (%m)", held_access);
      end
    end
  end

endmodule

// one verdict line for the run
module wce_assert_report;

  import wce_assert_pkg::*;

  final begin
    if (failures == 0 && phase_checks > 0 && delay_checks > 0 && transfer_checks > 0 && issue_checks > 0 && held_checks > 0)
      $display("assertions: PASS (%0d phase, %0d delay, %0d table access, %0d transfer, %0d issue and %0d held checks)",
               phase_checks, delay_checks, access_checks, transfer_checks, issue_checks, held_checks);
    else
      $display("assertions: FAIL (%0d failed; %0d phase, %0d delay, %0d table access, %0d transfer, %0d issue and %0d held checks)",
               failures, phase_checks, delay_checks, access_checks, transfer_checks, issue_checks, held_checks);
  end

endmodule

bind wce_clkgen wce_clkgen_assert u_assert (.*);
bind wce_pg_seq wce_pg_seq_assert u_assert (.*);
bind wce_apb wce_apb_assert u_assert (.*);
bind wce_top wce_assert_report u_assert_report ();
