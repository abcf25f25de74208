r38 Power recovery of the partition
===================================

Release 2.0's RTL gates the held read-data stages, the RAM write data, the
capture registers and, with the engine stopped, the partition's core. This
run chose the gates' place in the clock tree and the tree's leaves by the
partition's power at full throughput. Each row is a new layout of the
partition from synthesis, judged by sign-off's power check alone
(``signoff run signoff/wce_pgroup.toml --only power``, ``func``, typical
corner, the workload's sustained window) on 8 threads, and the breakdown by
unit comes from ``make power-split`` on that run.

Gates in the tree
-----------------

The first layouts put the RAM clock pins on the free branch, where the tree
builder found no free leaf within 200 um of three of the four RAMs. The RAMs
were moved to the core branch, beside their registers (review row P4).

=====================================================  ==========  ============  ===========  ============
Layout                                                 Partition   Clock tree    Tree         Repair and
                                                       (mW)        (mW)          buffers      hold (mW)
=====================================================  ==========  ============  ===========  ============
release 1.2.1, run r37                                 69.006      11.32         617          5.30
A: a core gate in each table and pin and one for the   68.778      16.03         899          6.35
fail gather, all on ``core_enable``
B: one core gate; held-stage and write-data gates on   64.746      13.01         781          5.68
the free branch
C: as B, with the held-stage and write-data gates      not run                   816
under the core gate
D: B, with each register leaf moved into its           63.139      11.50         781          5.57
registers' guide and to their middle
E: D with 4-drive leaves and the spare islands         59.426      7.88          779          5.62
F: E with tie nets in groups of eight (the release     59.361      8.03          780          5.35
flow)
=====================================================  ==========  ============  ===========  ============

In A each of the 54 gated branches took a tree of its own, with a 16-drive
root and a trunk across its unit, and the table's recovery of 5.4 mW was
spent on 282 more tree buffers. C made the core branch 0.5 ns deeper (its
main tree's latency 2.0 to 2.4 ns against 1.6 to 1.9 ns in B), because the
builder padded every direct sink of the core gate to the depth of the
gated branches below it, and it added 9,000 um² of tree and 4,700 um² of
hold buffers to release 1.2.1's, so its power was not measured. B was kept.

Leaves
------

In B the tree builder's 344 16-drive leaf buffers stood a median 273 um from
the eight registers that each drove, although the registers themselves lay
within a median 50 um of each other: legalizing had kept the buffers out of
the pin guides, and each leaf carried a long wire of its own in every cycle.
Moving each leaf into its registers' guide and to their middle (D) brought
the median to 51 um and saved 1.5 mW of tree. With its short net each leaf
then takes a 4-drive cell (E), which saved another 3.6 mW. A try with the
builder's cluster diameter held to 80 um and 8-drive sink buffers, on 4
threads, left the leaves where they were (median 285 um) and read 67.1 mW.

Ties
----

The repairs had given each constant RAM pin a tie cell of its own (840 in a
partition, with 284 more on the reset pins of the registers without reset).
With the tie nets cut into groups of at most eight neighbouring pins ahead
of the repairs (F), the partition has 141 ties, and its placed utilization
with the 936 spares is 51.1% against 52.4% with a tie for each pin.

Layout F
--------

Layout F, the flow of release 2.0, gave these figures in this run:

===========================================  ===========  =============
Figure                                       Release 2.0  Release 1.2.1
===========================================  ===========  =============
partition, sustained window                  59.361 mW    69.006 mW
partition, table-load window                 6.181 mW     26.099 mW
partition static drop, sustained             1.316%       1.361%
block, sustained window (top before its      249.717 mW   287.563 mW
leaves were moved)
top static drop, sustained                   0.519%       0.604%
partition setup slack, slow corner (flow)    +0.792 ns    +0.431 ns
partition hold slack (flow)                  +0.074 ns    +0.048 ns
===========================================  ===========  =============

The slack figures are the flow's own at the routing stage. Release 2.0's
sign-off figures are those of run r43.
