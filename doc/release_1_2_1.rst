Santiam-WCE release 1.2.1
=========================

Release 1.2.1 corrects the sign-off and the hand-off of the release 1.2
layouts. Releases 1.0 to 1.2 stated the block's power as the average over
the whole workload run, most of which is the table load over APB with the
engine idle, and judged the static IR drop at that average. Release 1.2.1
judges power and the drop over the workload's sustained stretch of
vectors, at full throughput, and states the other windows beside it. It
changes no cell, wire or mask layer: the partition is release 1.0's and
the top release 1.2's, file for file.

Release 1.2.1 is signed off. ``make signoff`` from a clean checkout
rebuilt releases 1.0 and 1.1 from their commits, made the top by the
metal-only ECO again and showed it equal to release 1.2's (``make
top-unchanged``), showed the partition equal to release 1.0's, and gave
SIGNOFF PASS for both levels, with power and ``ir`` judged in the
sustained window, and every project script passed (run r37, commit ea64ad1). Release 1.2.1 is
commit 0be3dc4.

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r37
``wce_top``                SIGNOFF PASS, 32 checks passed         r37
project scripts            every script passes                    r37
=========================  =====================================  ===============================

``signoff run --release``, which allows no open item and holds the figures
to those recorded, then gave SIGNOFF PASS for both levels on the same
layouts at commit 0be3dc4: the partition with 30 checks passed in 7
minutes, the top with 33 in 12 minutes (run r37). ``make handoff`` at that
commit wrote the hand-off manifest of 34 files, the power breakdown and
the shift estimate among them, with the tree clean, and ``make
check-views`` passed on them (largest difference 0.095 ns).

Power at full throughput
------------------------

The workload run prints ``sustained_start_ns`` and ``sustained_end_ns``
around its 750 vectors at one every four cycles on all 64 pins
(331,474.8 to 353,974.8 ns), the stretch over which ``cycles_per_vector``
is measured. Both levels' sign-off configurations give the power check
that window, in ``func`` at the typical corner, and the ``ir`` check runs
at that power. Stimulus, checks and bench figures are unchanged.

=====================  ==============  ==============  ==============  ===========
Figure                 Sustained       Table load      Whole run       Limit
                       window          window          (releases 1.0
                                                       to 1.2)
=====================  ==============  ==============  ==============  ===========
block power            287.6 mW        111.9 mW        117.7 mW
partition power        69.0 mW         26.1 mW         27.5 mW
static drop,           1.36%                           0.67%           2.0%
partition
static drop, top       0.60%                           0.24%           1.0%
window                 22,500 ns       328,184 ns      567,349 ns
=====================  ==============  ==============  ==============  ===========

The figures are sign-off's at the typical corner (run r37, equal to run
r36's). The block figure is the top's, which counts each partition at its
own run of the same window. The drop was judged only at the sustained
power; the whole-run drops are those of releases 1.0 to 1.2. At full
throughput the sixteen table RAMs take 105.9 mW, one read of 49.634 pJ in
each ``clk_fast`` cycle, and sign-off gives them 26.53 mW a partition. The
whole-run and table-load figures understate the RAMs about ninefold,
because the analysis takes the product of the enables' probabilities as if
they were independent. The 117.7 mW of releases 1.0 to 1.2 is that
whole-run average and not the block's operating power.

The breakdown by unit in the three windows is ``runs/r37_power_wce_pgroup.rst``
and ``runs/r37_power_wce_top.rst``, and run r36 gives its reading. In the
sustained window a partition's 69.0 mW is 37.6 mW in the table RAMs and
their read-data registers, 13.7 mW in the schedulers and compare units,
11.3 mW in the clock tree and 5.3 mW in repair buffers. The top's own cells
take 11.5 mW.

Scan shift at 25 MHz is estimated at 81.7 mW for the block, with every
flip-flop output toggling in half the shift cycles (62.5 mW at a quarter),
from the typical corner's Liberty and an assumed activity
(``runs/r37_shift_power.txt``). It is below the sustained power of the
block and of each partition (16.9 against 69.0 mW), so the functional
check bounds the drop in shift, which was not run itself. The top's own
cells draw more in shift (14.0 mW) than at full throughput (11.5 mW), but
the top's drop is set by the partitions' current.

Layers of the 1.2 ECO
---------------------

Release 1.2's spare script was laid again with the changed nets held to
lower layers. To Metal3 the router left a Metal2 short beside the held
wiring and no layout (run r33); to Metal4 the layout missed the slew limit
at five pins of ``eco_148_y`` (1.050 ns at the slow corner, run r34), and
both took wiring off Metal5. The 1.2 fix needs Metal1 to Metal5 and Via1 to
Via4, the nine layers that release 1.2 changes. The design plan now has a
metal-only ECO test its layer choice again on its final spare script.

Spares of the next layout
-------------------------

Two multiplexer spares could not be reached in release 1.2 because the
``mux2_2`` output has a single Metal2 track over the part of its pin that
takes a Via1, and a Metal2 wire on it shuts the pin: 8 of the 1.1 top's 209
spare outputs are shut, mostly by the islands' own tie nets (run r35). The
design plan now has a Metal2 blockage cover every unused spare output while
a stage routes, and gives the next all-layer layout a spare budget of
islands of 18 on a 150 um grid, 1,356 spares at the top and 936 in each
partition. Neither is laid out in this release.

Power recoveries
----------------

Run r36 lists the recoveries that the next all-layer layout could make. The
largest at full throughput is about 20 mW from loading the table's held
read-data stages once a vector instead of shifting them every cycle, and
in the table-load window about 95 mW from gating each partition's clock
while the engine is stopped; both need an RTL change. Sizing the
partition's clock buffers and placing for fewer repair buffers could save
up to 8 mW each without one. The RAM reads, 105.9 mW, are needed while the
engine runs. None is made here.

Open items
----------

Each item below is a miss of the project's own targets or records, or a
limit of what the release checks; the sign-off pending list is empty at
the release commit.

==============================================  ======================================  =====
Item                                            State at release                        Run
==============================================  ======================================  =====
sign-off pending rows of both levels            none                                    r37
Metal2 blockage over unused spare outputs       in the plan, not laid out (row M3)      r35
spare budget of the next layout                 in the plan, not laid out (row M4)      r35
power recoveries                                listed, none made                       r36
IR drop in scan shift                           not run; shift estimate below the       r36
                                                sustained power
==============================================  ======================================  =====

The estimates of this release have these limits:

- The scan shift figure rests on an assumed activity at the typical
  corner; no simulation of a shift pattern stands behind the toggle rate of
  0.5, and the partition's session takes the largest input activity that
  the top drives into any of the four instances.
- The breakdown gives a gate without hierarchy the unit of the nearest
  registers it feeds; 35 gates, of no measurable power, are counted as
  shared between units.
- The whole-run and table-load figures understate the table RAMs, as
  stated above, and serve only for comparison with releases 1.0 to 1.2.

Every item open at release 1.2 stays open as stated in Santiam-WCE release
1.2, Open items, since this release changes no layout: the partitions have
no spare cells, islands 4 and 10 have no spare left, chain 19 is 705 flops
and chain 16 736, the new registers' ``pclk`` leaves are beyond the 50 um
leaf rule, control mutant 96's proof ended at its time limit in run r27,
and the items carried from release 1.1.
