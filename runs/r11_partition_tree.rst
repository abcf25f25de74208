r11 Partition clock tree balanced through routing
=================================================

On the cut outline (commit c63c881) the partition's clk_fast sinks spread
0.441 ns after the tree stage and 0.840 ns on the routed layout at the slow
corner with maximum RC, against the 0.4 ns that the block's 0.6 ns leaves the
partition. ``make pg-clock-split`` splits the routed arrivals by group and
region, beside their change from the tree stage, and draws the sinks coloured
by arrival.

Cause
-----

Routing added 0.15 to 0.50 ns to the sinks, and most of it was cell delay,
not wire: the leaf nets added 0.013 ns on average. The tree builder had put
buf_2 and buf_4 on the long upper nets of the branches to the pin logic
(0.35 to 0.40 ns a stage once routed, up to 0.09 ns over the estimate) and
delayed the branches near the clock port with chains of small buffers on
short nets, which routing hardly changed. The 16 entry gates
(sg13g2_slgcp_1) drive the first net of their branches, over 200 um long,
and routing slowed each gate by up to 0.14 ns. Their 960 registers trailed
the free ones by up to 0.39 ns, and the RAM clock pins came 0.17 ns ahead of
the registers' mean.

Fix
---

The partition's clock plan (the partition's clock file, sourced by the tree
stage) builds with buf_8 and buf_16 only, without skew on purpose. Each
clock gate stands at the middle of its registers, and the gated branches are
built before the main tree, which then balances them at their built depth.
The RAM clock pins are taken off the clock net for the tree and each hangs
on a buf_8 of its own, on a branch whose leaf level arrives at the mean of
the registers. Clock nets keep the signal layers without a routing rule:
held to Metal3 to Metal5 they gave 0.242 ns against 0.221 ns.

Balancing took away the late pin-logic clocks on which the recovery of
rst_n had leaned (-0.18 ns in the flow through a chain of 27 buffers). The
tree stage now takes the reset's placement chains out and builds rst_n with
the tree builder (524 buffers, 8 levels), which the repairs leave alone. The
cells of scan_en's tree are raised to a drive of 8, because the constraints
hold scan_en constant and no repair sees its slews.

Results
-------

Slow corner with maximum RC (make pg-clock-split) unless named. Before: the
flow at c63c881; after: commit 54ed76a (70d8489 gives the same layout).
Sign-off: slack, electrical and clocks only.

==========================================  ===============  ===============
Figure                                      Before           After
==========================================  ===============  ===============
all sinks                                   1.893-2.733 ns   1.573-1.794 ns
spread                                      0.840 ns         0.221 ns
RAM clock pins                              2.051-2.295 ns   1.618-1.657 ns
free registers                              1.893-2.731 ns   1.573-1.719 ns
entry-gate groups, means                    2.278-2.711 ns   1.600-1.790 ns
pin logic                                   2.022-2.733 ns   1.580-1.794 ns
held entries                                2.014-2.625 ns   1.576-1.685 ns
logic column                                2.175-2.530 ns   1.601-1.684 ns
RAM bands                                   1.893-2.731 ns   1.573-1.686 ns
pe_clk tap / its port registers' mean       2.555 / 2.348    1.645 / 1.650
spread, fast corner, minimum RC             not run          0.092 ns
spread, tree stage (estimates)              0.441 ns         0.172 ns
spread, global route (estimates)            not kept         0.314 ns
spread, flow's extraction                   0.728 ns         0.193 ns
flow setup / hold                           +0.493 / +0.051  +0.981 / +0.078
sign-off setup / hold                       +0.338 / +0.028  +0.853 / +0.040
sign-off clock skew / slew at typical       0.800 / 238 ps   0.210 / 81 ps
sign-off clocks                             fail (751 pins)  pass
sign-off pins over the slew limit, slow     83               0
cells without fill                          15,827           13,787
clk_fast tree buffers                       780              608
rst_n buffers after the tree stage          not counted      524, for 1,768 placed
cell area                                   719,770 um2      719,519 um2
==========================================  ===============  ===============

Worst paths at sign-off, functional mode, after::

   slow setup  +0.853  u_seq.tbl_rdata[12] -> tbl_rdata[12]
               +0.965  tbl_addr[7] -> g_table[3].u_table.ram_addr[7]
               +1.009  tbl_addr[4] -> g_table[1].u_table.ram_addr[4]
   slow hold   +0.199  g_table[1].u_table.ram_din[59] -> table RAM 1
               +0.204  g_table[1].u_table.ram_din[58] -> table RAM 1
               +0.213  g_table[1].u_table.ram_din[29] -> table RAM 1
   fast setup  +2.397  rst_n -> g_table[2].u_table.read_data[33] (recovery)
               +2.397  rst_n -> g_table[2].u_table.read_data[30] (recovery)
               +2.397  rst_n -> g_table[2].u_table.read_data[29] (recovery)
   fast hold   +0.056  g_table[1].u_table.ram_din[29] -> table RAM 1
               +0.056  g_table[1].u_table.ram_addr[1] -> table RAM 1
               +0.057  g_table[1].u_table.ram_addr[2] -> table RAM 1

The sign-off hold figure, +0.040 ns, is shift mode at the fast corner, from
scan_en to u_seq.cap_char[21]/SCE. Electrical failed only on its pending
slew row, under which nothing fails now.

The sinks coloured by arrival at the slow corner, on one colour scale from
1.5 to 2.8 ns, before and after:

.. image:: r11_clk_fast_before.png
   :width: 45%

.. image:: r11_clk_fast_after.png
   :width: 45%

Still open here: the entry-gate groups trail the free registers by up to
0.14 ns after routing, and each RAM clock is set to the mean of all
registers rather than of those that exchange data with it. The whole
sign-off of the partition and the block's skew over both levels are in the
closing runs.
