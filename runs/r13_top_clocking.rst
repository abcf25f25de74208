r13 Top clocking in shift mode, chain ends and partition latencies
==================================================================

The top's whole sign-off r08 failed shift-mode hold by -1.106 ns on 168
endpoints (u_apb.request_toggle into the request synchronizer), shift
output hold by -0.511 ns on apb_prdata, port skew on scan_clk (1.586 ns
against 1.2) and on clk_fast in functional mode (0.983 ns against 0.5,
vec_phase[1] at a chain end). The top was also balanced against partition
latencies typed into its configuration.

Cause
-----

In shift mode scan_clk carries both pclk and the clk_fast family, but the
pclk mux took scan_clk at the root, so the pclk registers arrived some
1.6 ns ahead of the family's. The divided clocks in shift skipped the
divider's clock-to-output delay, so they too arrived about 0.45 ns early.
vec_phase started chain 16 at scan_in[16]. The typed partition latencies
(1.65 ns mean, 1.99 max) were stale: the partition measured 2.202 and 2.498
ns on the cut outline, so the top was balanced 0.55 ns early.

Fix
---

- pclk's mux takes its scan input from a placed tap on the clk_fast root;
  pclk gets a free tap and a gate tap, its three clock gates are lined up,
  and the balance step delays the scan tap to the family's shift arrival.
  pclk's functional tree is unchanged.
- The divider muxes take their scan inputs from root taps delayed by the
  divider's clock-to-output time.
- The top's clk_fast tap registers sit just ahead of the dividers at the
  end of chain 19, so none is on a scan port, and no chain ends on a
  synchronizer's first stage.
- The partition's latencies are measured from its built views when it is
  built (a Tcl file beside the partition's views, rewritten only when the
  figures change), and the top's floorplan depends on it.
- The clk_fast trunk and H tree use sg13g2_buf_16 every 400 um, which
  brings the partition clock pins from 2.70 to 2.13 ns.
- scan_en gets a port buffer, and in the flow only the functional
  constraints leave scan_en free so that its hold is repaired, with its
  paths bounded to 8 ns (the reason stands in the constraints: without
  the bound, hold repair built a 19 ns scan_en tree of buf_1 cells).

Results
-------

Sign-off ``--only slack,clocks,electrical``, slow corner unless named, on
the builds b3, b5 and b6 (b6 at 456e472, still on the
partition's earlier tree).

==========================================  =========  =========  =========  ===========
Figure                                      r08        b3         b5         b6
==========================================  =========  =========  =========  ===========
shift hold                                  -1.106     -0.077     -0.080     +0.118
shift hold, fast                            n/a        -0.090     -0.065     +0.038
shift output hold                           -0.511     +0.701     +0.369     +0.473
port skew, clk_fast, functional             0.983      no item    no item    no item
port skew, scan_clk, shift                  1.586      0.376      0.449      0.284
functional hold, fast                       n/a        +0.037     -0.041     +0.088
insertion (make clock-skew)                 4.703      4.635      4.646      4.717
==========================================  =========  =========  =========  ===========

Worst paths on b6: functional setup +1.030 ns (u_pg3 tbl_rdata[46] to
reply_data), functional hold +0.088 ns at the fast corner (fail-log
write data into its RAM), shift hold +0.118 / +0.038 ns slow / fast
(request_data to tbl_wdata), shift setup +15.98 ns. Scan shift passed on
all 20 chains, and sign-off's equivalence passed.

On b6 the block's clk_fast skew was 0.916 ns, 0.840 ns of it inside the
partition's earlier tree, and the clk_fast to clk_half pair read -0.659
ns; both went with the partition tree of r11 (r14). The route stage's own
checks failed on two of the builds (117 antenna nets, among them clk_fast,
which runs 672 um unbuffered from its pin to the root mux, and one
TopMetal1 spacing marker) and passed on the others with the same scripts.
