Santiam-WCE release 1.1
=======================

Release 1.1 adds the fail-limit stop to the Santiam-WCE waveform compare
engine. A test program that needs only pass or fail can now end a failing
pattern after a programmed number of failing vectors, where it ran to the
end before. The change is made as a late functional change to a signed-off
block: an ECO on the released top's database, with the four partitions
exactly as released. Release 1.1 is commit 83f0589, and ``make signoff``
built and signed it off from a clean checkout at commit c70a653 (run
r19).

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r19
``wce_top``                SIGNOFF PASS, 32 checks passed         r19
project scripts            every script passes                    r19
=========================  =====================================  ===============================

``signoff run --release``, which allows no open item and holds the figures
to those recorded, then gave SIGNOFF PASS for both levels on the same
layouts at commit 83f0589: the partition with 30 checks passed in 9.4
minutes, the top with 33 in 14.1 minutes (run r19).

The change
----------

Interface revision 1.1 adds two engine registers and a status flag:

==========  ==================  ======  ============================================
Address     Name                Access  Function
==========  ==================  ======  ============================================
0x0018      ``FAIL_LIMIT``      RW      failing vectors that stop a run, 0 for none
0x001C      ``FAIL_VECTORS``    R       failing vectors of the current run, up to
                                        65535
0x0004      ``STATUS`` bit 8    R       run stopped by the fail limit (sticky)
==========  ==================  ======  ============================================

A run stops as an accepted stop command would when a vector brings
``FAIL_VECTORS`` to a non-zero ``FAIL_LIMIT``. Up to eight vectors taken
after that vector are still judged, counted and logged. The interface
states the outcomes at a stop command, a last vector, draining and a full
log, and revision 1.1 also states the outcome of ``presetn`` falling as
``apb_psel`` rises and of engine accesses in scan mode.

The ECO
-------

``make release-1.0`` rebuilds release 1.0 from its commit and checks ten of
its files against the release's checksums, the top's DEF among them. The
1.1 top starts from that database. ``scripts/eco_patch.py`` derives the
change from the released routed netlist, the released synthesis and the 1.1
synthesis, and writes it as ``eco/release-1.1/wce_top.patch.tcl``, a plain
list of cells added and nets connected or cut that a later release could
apply again:

==========================================  ==========
Patch                                       Count
==========================================  ==========
registers added                             37
gates added                                 431
nets added                                  468
register inputs rewired                     174
restructured inputs kept as routed          726
==========================================  ==========

The patched netlist is proved equal to the 1.1 RTL before layout. Two
layout stages follow the released ``6_final``. The first places the new
cells beside their neighbours with every released cell locked, joins the
new registers to clock-tree leaves chosen by their arrival, stitches them
into the scan chains of their clocks, places 19 spare islands, and routes
only the changed nets. The second repairs both modes at both corners with
the released cells held, and a check of both modes at both corners ends it.
The GDS is streamed again, and the stage lists every change.

Sign-off's ``frozen`` check holds the result to the released top, and
``equiv`` proves the final netlist against the 1.1 synthesis (run r19):

==========================================  ==========
Figure                                      r19
==========================================  ==========
cells added                                 1,156
cells removed                               0
cells resized                               0
cells moved                                 0
nets rerouted                               2,158
registers proved (``equiv``)                2,843 of 2,843
setup slack, slow (release 1.0: +0.420)     +0.509 ns
hold slack, worst (release 1.0: +0.091)     +0.093 ns
==========================================  ==========

Of the cells added, 468 are the patch's, 418 form the spare islands with
their tie cells, and the rest are the repairs' buffers and delay cells.
The 104 released cells whose outputs the patch left unread stay in place,
because no released cell may be moved or removed; their inputs stay
connected. The design plan gives the spare mix and the islands' places.
The spare cells needed no ``[[allow]]`` entry: sign-off's structure check
passes with their inputs tied and their outputs open.

What the partitions kept
------------------------

The partition is not laid out again. The flow of release 1.1 builds it from
the same RTL and scripts, and ``make pg-unchanged`` shows the result equal
to the partition that the release commit rebuilds: DEF, database, netlist,
abstract and the three timing views byte for byte, and the GDS record by
record with the cells' time stamps aside. Sign-off's ``frozen`` check cannot
serve here, because it refuses a start that equals the final layout, so that
committed check stands in for it. The partition's own sign-off run passes as
before.

Hand-off
--------

The hand-off views are those of release 1.0 (Hand-off views), rebuilt from
the 1.1 layouts by ``make handoff`` with their manifest, and two views are
new: the block's ``shift`` Liberty at the three corners
(``wce_top_shift_slow.lib`` and its typical and fast copies), which chip
integration needs to time the scan ports. ``make check-views`` compares
both modes' views with flat routed timing. The clock-pair report was made
again from the 1.1 layouts at a clean commit.

Open items
----------

Each item below is a miss of the project's own targets or records; the
sign-off pending list is empty at the release commit.

==============================================  ======================================  =====
Item                                            State at release                        Run
==============================================  ======================================  =====
sign-off pending rows of both levels            none                                    r19
``clk_fast`` skew over the block                0.459 ns (0.448 ns at 1.0), limit 0.6   r19
insertion from the ``clk_fast`` pin             3.641 ns (3.630 ns at 1.0), limit 5.1   r19
``clk_half`` and ``clk_vec`` skew               0.415 and 0.432 ns (0.413 and 0.429)    r19
flat hold over the six directions               +0.109 ns (+0.113 ns at 1.0)            r19
top mutants caught, control                     17 of 20 (18 of 20 at 1.0)              r19
top DRC with the partition read                 16,384 off-grid pin markers, all in     r18
                                                the kit's table RAMs
==============================================  ======================================  =====

The first five figures moved by a few picoseconds, all within their
limits: the ``clk_fast`` arrival at the partitions' clock pins rose by 7 to
11 ps with the ECO, though no cell of that tree changed, and the cause was
not analysed. The control survivor 96 is new to the draw since the change
to ``wce_collect``; sign-off's proof of it ended at its time limit, and the
verification reference gives the analysis that it changes no output.

These stay open whatever the runs give:

- The partitions have no spare cells. They get islands at their next
  layout, which release 1.1 does not make.
- 104 released cells of the top no longer drive a load after the ECO, and
  stay placed, because the ECO moves and removes no released cell.
- The new registers join existing scan chains, so chain 16 is 34 flops and
  chain 19 three flops longer than the other top chains.
- ``FAIL_VECTORS`` stopping at 65535 is not simulated, since no run reaches
  that count, and no mutant case covers it.
- The top's static IR drop takes the partitions' power from their Liberty
  views and a source at every strap pin, because no bump plan was given, so
  it is an estimate.
- The view check compares 42 ports in each mode, and no chip router has read
  the block LEF.
- The GDS writer stamps each cell with its time, so a rebuilt GDS differs in
  those bytes only.
- After ``make signoff`` the top's ``eco_check_*`` reports in the build hold
  the self-test's run on the unrepaired patch; the stage's own check is in
  its log, ``7_eco_check.log``.
