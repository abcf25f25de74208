r14 Cut outlines, the top's first DRC result and the merged flow
================================================================

The locked limits added a die-area goal at each level: at most
1,402,000 um2 for the partition and 7,840,000 um2 for the block.

Outline
-------

The partition lost 9 rows, to 1,050.24 x 1,334.34 um (1,401,400 um2), and
the top followed it to 4,320 x 1,814.4 um (7,838,200 um2). With the rows
taken from the north band above table 3 (54 um left), global routing
failed: 293 nets had to cross the band where the router counted 148
tracks (GRT-0116). The RAM column moved 9 rows south instead and the pin
logic gave up those rows (526 um in place of 560), which routed with no
violation at 52% utilization.

The top's DRC
-------------

DRC on the top of r10 (the earlier outline), run alone with four times the
default time-outs and without the kit's extra rules, ended after 73 minutes
on four shared cores (build/so/top_drc2) with two rules broken::

   M2.b                  10,308 markers
   metal1_pin_Offgrid    16,384 markers

A script over the marker database placed every marker inside one of the 16
table RAMs, and every M2.b marker within 1 um of the two seams where a RAM
abuts its mirrored neighbour (y = 787.8 and 1,176.6 um in the top). The
RAM's Metal2 comes within 0.1 um of its edge, so a back-to-back pair breaks
the 0.21 um spacing along the whole seam. The partition's own DRC takes the
kit's RAMs as black boxes and never saw it. Each pair now stands 2 um
apart. The off-grid Metal1 pins lie inside the RAM's own layout, which the
partition's run does not check; at the top the partition's GDS was not the
one its own run had signed.

Merged flow
-----------

The partition tree (r11), the ECO stage with sign-off's extraction (r12),
the top's clocking (r13), the timing views extracted as sign-off does and
the RAM gap were merged and built on the default eight threads (commit
549c9b8). Sign-off, with ``--only`` as named, and the project's scripts on
those layouts:

==========================================  ===========  ===========
Figure                                      Partition    Top
==========================================  ===========  ===========
setup, slow (sign-off slack)                +0.431 ns    +0.420 ns
hold, worst corner and mode                 +0.048 ns    +0.091 ns
electrical                                  pass         pass
clocks (port skew, slew)                    pass         pass
crossings, structure                        not run      pass
==========================================  ===========  ===========

==========================================  ==========  ========
make clock-skew, slow corner, maximum RC    Measured    Limit
==========================================  ==========  ========
clk_fast skew over the block                0.448 ns    0.6 ns
clk_half skew                               0.413 ns    0.6 ns
clk_vec skew                                0.429 ns    0.6 ns
clk_fast to divided clock, pairs            0.363 ns    0.6 ns
insertion from the clk_fast pin             3.630 ns    5.1 ns
==========================================  ==========  ========

make flat-timing: worst setup +0.442 ns and hold +0.424 ns at the slow
corner, setup +4.546 ns and hold +0.113 ns at the fast one, over the six
clock-pair directions.

Every remaining pending row failed only because nothing failed under it,
and the list was emptied. DRC, LVS, the bench, gate simulation, power and IR
were left to the whole runs of r15.
