r37 Release 1.2.1 sign-off from a clean checkout
================================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
ea64ad1 with an empty build folder, beside a copy of the locked limits, on
the default eight layout threads and 14 sign-off cores. It took 59
minutes and ended with ``signoff: every level and script passed``. The
power checks over the table load and the whole run ran beside the two
levels' sign-off, as the congestion maps do. The figures that ``--record``
wrote are the committed ``runs/signoff.csv``; against run r32 only
``power_mw`` and the two new bench figures changed.

============================  ==========================================
Step                          Result
============================  ==========================================
release 1.0 rebuilt           10 files equal to the release's checksums
release 1.1 rebuilt           6 files equal to the release's checksums
partition against 1.0         8 files equal (``pg-unchanged``)
spare script                  derived again, equal to the committed one;
                              1.1 netlist with the spares joined proved
                              equal to the 1.2 RTL
ECO stage ``8_metal``         both modes pass at both corners (func slow
                              setup +0.445 ns, hold +0.243 ns), 107 nets
                              differ, all in the changed set
top against release 1.2       DEF, database, netlist, synthesis and
                              chains equal to release 1.2's checksums
                              (``top-unchanged``)
sign-off, ``wce_pgroup``      SIGNOFF PASS, 29 checks passed
sign-off, ``wce_top``         SIGNOFF PASS, 32 checks passed, ``frozen``,
                              ``equiv``, ``rebuilt``, ``levels`` and
                              ``goals`` among them
power and ``ir``              pass at both levels in the sustained window
power over the other windows  table load and whole run at both levels
                              (``power-windows``)
power breakdown               every instance named to one unit, sums
                              equal to sign-off's; bad case rejected
scan shift estimate           81.65 mW for the block; both bad cases
                              rejected
equivalence, scan shift,      pass, as at r32
four-state simulation,
assertions, flat timing,
skew, floorplan checks
hand-off view check           pass in both modes, largest difference
                              0.095 ns, 4 bad cases rejected
self-tests of the ECO checks  pass, the layer-choice stage's and the
                              spare-access and spare-budget scripts'
                              bad cases among them
============================  ==========================================

Figures
-------

Every figure of run r32 is repeated, the layouts being the same files:
setup +0.431 ns in the partition and +0.444 ns at the top, hold +0.048 and
+0.093 ns, flat setup +0.470 ns and hold +0.114 ns, ``clk_fast`` skew
0.446 ns and insertion 3.628 ns, 0 cells added, removed, resized or moved
and 107 nets rerouted, 20,245 placed cells at the top and 13,866 in the
partition, global-route overflow 1215 in the congestion map, latency 19,
spread 0 and 4.00 cycles a vector.

Power and the drop, typical corner, sustained window (331,474.8 to
353,974.8 ns):

===================  ==========  ==========  ======================
Figure               partition   top         run r32 (whole run)
===================  ==========  ==========  ======================
``power_mw``         69.006      287.563     27.486, 117.674
``macro_power_mw``   26.534      277.059     0.361, 109.961
``ir_drop_pct``      1.361       0.604       0.669, 0.240
``ir_drop_mv``       16.332      7.247       8.033, 2.886
===================  ==========  ==========  ======================

The partition's limit is 2.0% and the top's 1.0%. The figures of the three
windows by unit are ``r37_power_wce_pgroup.rst`` and
``r37_power_wce_top.rst``, and the shift estimate is
``r37_shift_power.txt``; they equal run r36's, which gives their reading,
and the shift estimate's first lines name the build's layouts in place of
r32's.

Release runs
------------

At commit 0be3dc4, which adds the release documents and the run's records
to commit ea64ad1 and changes the power split's table layout only,
``signoff run --release`` on the same build gave SIGNOFF PASS for
``wce_pgroup`` (30 checks, 7 minutes) and ``wce_top`` (33 checks, 12
minutes), the ``record`` check holding the figures to the committed
``runs/signoff.csv``. ``make handoff`` there wrote the manifest of 34 files
with the tree clean, and ``make check-views`` passed in both modes at every
corner, largest difference 0.095 ns in ``func`` at the slow corner.
