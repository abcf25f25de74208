r20 Clock trunks guarded during the 1.1 ECO
===========================================

Run r19 built release 1.1's top by the ECO and signed it off, but five
figures had moved past release 1.0's (run r15): ``clk_fast`` skew 0.448 to
0.459 ns, insertion 3.630 to 3.641 ns, ``clk_half`` skew 0.413 to 0.415 ns,
``clk_vec`` skew 0.429 to 0.432 ns, and flat hold +0.113 to +0.109 ns. No
cell of the ``clk_fast`` tree had changed. This run found the cause and
closed the five. Every figure below is from ``make clock-skew`` and ``make
flat-timing`` at the slow corner with the maximum RC, on development builds
of the top's two ECO stages (about three minutes a build on eight threads),
with the flow's own extraction of the top and sign-off's extraction of the
partition.

Cause
-----

The sign-off extraction of r19 and the flow's own extraction of the same
layout give the same figures (0.459 and 3.641 ns), so the change is in the
layout. Comparing the clock path to a ``u_pg3`` register stage by stage
against r15: the top's clock port, the root mux and the first two trunk
buffers are unchanged, and the delay grows from ``clk_fast_trunk_2``
onward, where the trunk nets' capacitance rose by 3 to 4 fF each with
unchanged wires (``clk_fast_trunk_2`` 84.7 to 88.4 fF, ``clk_fast_trunk_3``
172.6 to 176.1 fF, ``clk_fast_h_left_1`` 73.0 to 76.2 fF). Within 1 um of
those wires on the same layer, the ECO had laid new wires over 124, 101 and
143 um: ``load_slew`` buffers' nets from the ECO's slew repair, routed on
Metal5 along the trunk. Over all 992 clock nets, 4.7 mm of new parallel
wiring came beside nets whose own wires were unchanged, 2.7 mm of it on
Metal5. The router had also routed some released branch nets again
(``clknet_2_3_0_clk_vec_free_tap_out`` among them, whose registers carry
``clk_vec``'s latest arrival).

Settings tried
--------------

Each row is one build of the two stages with ``flow/eco_guard.tcl`` as it
stood then; only the last is committed (c55a4c6). "Tracks" is the number of
blocked tracks on each side of each trunk and branch wire on Metal3 to
Metal5.

=====================================  ========  =========  ========  ========  ==========  ==========
Setting                                clk_fast  insertion  clk_half  clk_vec   flat setup  flat hold
=====================================  ========  =========  ========  ========  ==========  ==========
release 1.0 (r15)                      0.448     3.630      0.413     0.429     +0.442      +0.113
no guard (r19)                         0.459     3.641      0.415     0.432     +0.532      +0.109
one track                              0.453     3.635      0.413     0.427
two tracks                             0.450     3.631      0.413     0.427
two tracks, footprint below            0.449     3.631      0.413     0.443
and trunks held                        0.449     3.631      0.413     0.431
four tracks                            0.448     3.630      0.413     0.428     +0.473      +0.111
and keep-outs for new cells            0.448     3.630      0.413     0.432     +0.523      +0.114
and macros by their obstructions       0.449     3.631      0.413     0.429     +0.521      +0.114
six tracks (committed)                 0.446     3.628      0.412     0.425     +0.467      +0.114
=====================================  ========  =========  ========  ========  ==========  ==========

What each step showed:

- With one track blocked, the new wires took the second (0.84 um from the
  trunk's centre line); with two, the trunk's capacitance still rose by
  about 1 fF from wires three to seven tracks away and from new Metal2 and
  Metal4 wires crossing it.
- Blocking the footprint of each Metal5 trunk wire on Metal4 moved new
  crossings to Metal2, but the router then routed
  ``clknet_2_3_0_clk_vec_free_tap_out`` again, and ``clk_vec`` skew rose to
  0.443 ns. Holding the trunk and branch nets as special wires while the
  router runs stopped that.
- Held wires shut in one new cell's pin (``eco_344/B``, above ``u_pg1``'s
  clock pin). The stage first lets go of the guards near such a cell, then
  of the held nets near it; here it let go of ``clk_fast_h_pin1_out`` and
  ``clk_fast_h_leg1_2_out``, which put ``u_pg1``'s clock 4.8 ps later and the
  flat hold endpoint in ``u_pg1`` at +0.111 ns. Keeping new cells off the
  held wires on Metal1 and Metal2 while they are legalized let the router
  reach ``eco_344`` with every net held. With those keep-outs widened by
  0.5 um, the router left one spacing violation, and the committed
  keep-outs are not widened.
- The log RAMs had been counted by their outline on every layer, which left
  the tracks beside a ``clk_vec`` branch that runs over them on Metal5 open.
  Counting macros and partitions by their own obstructions and pins closed
  that gap.
- Six tracks a side brought every figure to release 1.0's or better.

With the committed setting the two stages took about two minutes; the first
blocked 53,620 stretches of free track (700 mm) and the second 54,004 (704
mm), and each held 455 trunk and branch nets at every detailed route. The closing check passed in both modes at both corners
(functional setup +0.441 ns, hold +0.096 ns at the fast corner; shift hold
+0.096 ns). Setup reads lower than r19's flow figure (+0.509 ns): the
worst path is a new ``pclk`` read path, and the ECO's last round stops at
the released top's +0.40 ns.

``make clock-neighbours`` reports the wiring that the ECO added beside the
clock nets (``scripts/clock_neighbours.py``). On r19's layout it gives
+4,689 um beside clock nets with unchanged wires; on this one +970 um, all
of it on Metal2 and Metal3 beside leaves, and -873 um on Metal4 and Metal5,
where the router moved released wires away from the guarded trunks.

Open
----

- The clock leaves are neither guarded nor held: new cells sit under them,
  and the ECO's new registers join them. The ``clk_half`` leaves that took
  the new registers are up to 125 ps later than at release 1.0 (their
  registers are not the latest of ``clk_half``, whose skew fell).
- Six tracks is the smallest setting tried that met every figure; a later
  ECO with more new wiring may need the guards read again.
