Santiam-WCE release 2.0
=======================

Release 2.0 recovers power that the function does not need and lays both
levels out anew. Each table's three held read-data stages load once a
vector, each through a clock gate of its own, where they had shifted in
every ``clk_fast`` cycle. The RAM write-data register loads only with a
table access. Each partition's core (its table RAMs and read path, the
pins' strobe and compare registers, the fail gather) stops while the
engine is stopped and no table access is pending, and ``pe_clk``, the
port registers and the sequencer keep running. The clock tree's leaf
buffers stand beside their registers. The ports, their pins and order, and
every behaviour seen at the ports are release 1.2.1's; the interface
specification keeps its revision.

Release 2.0 is signed off. ``make signoff`` from a clean checkout of
commit 404aa96 rebuilt release 1.2.1 from its commit and showed its
layouts equal to release 1.2's checksums, laid out both levels of release
2.0 and gave SIGNOFF PASS for both, and every project script passed (run
r43). Release 2.0 is commit d52eeec.

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r43
``wce_top``                SIGNOFF PASS, 31 checks passed         r43
project scripts            every script passes                    r43
=========================  =====================================  ===============================

``signoff run --release``, which allows no open sign-off item and holds the
figures to those recorded, then gave SIGNOFF PASS for both levels on the
same layouts at commit d52eeec: the partition with 30 checks passed, the
top with 32, in 12 minutes side by side. ``make handoff`` at that commit
wrote the hand-off manifest of 34 files with the tree clean, and ``make
check-views`` passed on them (largest difference 0.046 ns, tolerance 0.1).

Power
-----

Power is sign-off's at the typical corner in ``func``, in the workload's
sustained window of 750 vectors at one every four cycles (the limit of the
goal on the top's ``power_mw``), and in its table-load window, where the
engine is stopped and the tables are written over APB.

=========================================  ==============  ==============  ===========
Figure                                     Release 2.0     Release 1.2.1   Limit
=========================================  ==============  ==============  ===========
block, sustained window                    250.4 mW        287.6 mW        259 mW
partition, sustained window                59.6 mW         69.0 mW
block, table-load window, without the      32.3 mW         111.7 mW        40 mW
RAMs' figures
partition, table-load window               6.1 mW          26.1 mW
static drop, partition, sustained          1.25%           1.36%           2.0%
static drop, top, sustained                0.52%           0.60%           1.0%
=========================================  ==============  ==============  ===========

The breakdown by unit and window of both levels, beside release 1.2.1's, is
``runs/r43_power_compare.rst``, and the release's own tables are
``runs/r43_power_wce_pgroup.rst`` and ``runs/r43_power_wce_top.rst``.

At full throughput the partition fell from 69.0 to 59.6 mW: 5.5 mW in the
table RAMs and their registers (the RAMs themselves are unchanged, 26.53 mW
against 26.47 mW of one read of 49.634 pJ a cycle), 3.3 mW in the clock tree
and 0.9 mW in the schedulers and compare units, while the repair and hold
buffers rose by 0.3 mW. The top's own cells and fail-log RAMs rose from 11.5
to 12.1 mW, in
its clock tree and repair buffers, and the block fell by 37.1 mW, 12.9%. With
the engine stopped the partition fell from 26.1 to 6.1 mW, most of it the
clock tree (9.9 to 2.4 mW) and the registers behind the core gate; the
block's 32.3 mW there is 24.4 mW of partitions and 7.9 mW of the top.

Run r38 chose the gates' place in the clock tree and the leaves by the
partition's power. A core gate in every table and pin spent the table's
recovery on 282 more tree buffers (68.8 mW a partition); one core gate,
with the held-stage and write-data gates on the free branch, gave 64.7 mW.
The tree builder's leaf buffers had stood a median 273 um from their
registers, because legalizing kept them out of the pin guides; moved into
the guides, and with 4-drive cells on their short nets, they brought the
partition to 59.4 mW.

Layout
------

Both levels are laid out from the new RTL by the flow, with the outlines of
release 1.2.1 (the locked die-area goals). Sign-off's ``frozen`` check holds
the top's outline, ports, pins and pin order to the top of release 1.2.1,
which ``make release-1.2.1`` rebuilds from its commit, so release 2.0 drops
into the chip in its place.

=======================================  ==========================  ==========================
Item                                     Release 2.0                 Release 1.2.1
=======================================  ==========================  ==========================
spares, partition                        936 in 52 islands, each     none
                                         with its tie
spares, top                              1,074 in 79 islands         209 in 19 islands
spare outputs shut (M3)                  none at either level        8 of 209
cells that drive no load                 none but spares and ties    104
top ``pclk`` registers beyond the 50 um  none (farthest 45.8 um)     two (143 and 76 um from
leaf rule                                                            their leaves' sinks)
top chains (planned 702)                 711 to 713                  736, 702, 702, 705
partition utilization, routed (52%)      53.1%                       51.8%
partition ties                           185                         1,124
=======================================  ==========================  ==========================

The islands follow the plan's rule (an island of 18 on every 150 um square
with 25 logic cells or more, two on the APB's squares and small islands in
the top's port rows) on the new placement, which gives the partition the
plan's 936 and the top 1,074 against the 1,356 counted on the 1.1 top. A
Metal2 blockage covers every free spare output while each stage routes,
and ``make spare-access-levels`` finds no shut output. The tie nets are cut
into groups of at most eight pins within 100 um ahead of the repairs, which had given
each constant RAM pin a tie of its own. The partition is over the
specification's 52% after the tree and repair, because the spares take 1.5
points of the fixed outline; placed, it stands at 51.2%.

Verification
------------

The bench is locked, and every bench run of release 1.2.1 passes on the new
RTL. The new logic is covered by the project's own checks, described in
Santiam-WCE verification, Clock gates of release 2.0: the gate assertions
over every bench run, a lockstep comparison with release 1.2.1's RTL at the
top's ports over every bench run and at the partition's ports under its own
stimulus, the four-state simulation of every gate's enable and latch, the
scan shift simulation through every chain and the gate-enable check. Of
the mutants of the new logic, a gate that closes one cycle early and a
table access with the gate closed are caught by the locked bench, and a
gate that ``scan_en`` does not open by the scan shift simulation. Two
mutants survive the locked bench and are caught only by the project's
checks; they stand in the pending list.

Open items
----------

=================================================  ==========================================  =====
Item                                               State at release                            Run
=================================================  ==========================================  =====
partition utilization                              53.1% routed against 52%, the spares'       r43
                                                   1.5 points
pins' terms dropped from the core gate's enable    survives the locked bench; caught by the    r43
                                                   gate checks and ``make pg-lockstep``
``core_enable`` reset to 0                         survives the locked bench; caught by the    r43
                                                   gate checks
top's spares                                       1,074 by the rule on the new placement,     r43
                                                   against the 1,356 counted on the 1.1 top
top chains                                         711 to 713 flops against the plan's 702;    r43
                                                   a full load stays 886 cycles
IR drop in scan shift                              not run; the shift estimate, 80.2 mW, is    r43
                                                   below the sustained power
=================================================  ==========================================  =====

The items of release 1.2.1 that only a new layout could close are closed:
the partitions' spares, the used-up islands, the Metal2 shut-in of spare
outputs, the spare budget, the unloaded cells and the ``pclk`` leaves. The
top's chains are balanced again but stay above the plan's 702 (Open items
above). Control mutant 96's proof, which ended at its time limit
in run r27, and the items carried from release 1.1 stand as stated in
Santiam-WCE release 1.2.1, Open items.
