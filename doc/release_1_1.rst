Santiam-WCE release 1.1
=======================

Release 1.1 adds the fail-limit stop to the Santiam-WCE waveform compare
engine. A test program that needs only pass or fail can now end a failing
pattern after a programmed number of failing vectors, where it ran to the
end before. The change is made as a late functional change to a signed-off
block: an ECO on the released top's database, with the four partitions
exactly as released. ``make signoff`` built and signed off release 1.1
from a clean checkout at commit 72fa989 (run r21). Release 1.1 is commit
a9aa6ab.

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r21
``wce_top``                SIGNOFF PASS, 32 checks passed         r21
project scripts            every script passes                    r21
=========================  =====================================  ===============================

``signoff run --release``, which allows no open item and holds the figures
to those recorded, then gave SIGNOFF PASS for both levels on the same
layouts at commit a9aa6ab: the partition with 30 checks passed in 10
minutes, the top with 33 in 16 minutes (run r21).

The first build of release 1.1 (run r19, commit 83f0589) was signed off
too, but five of its clock figures had moved past release 1.0's: its ECO
had laid new wires beside the ``clk_fast`` trunk and rerouted released
clock branches. Run r20 found the cause and the ECO now guards the clock
trunks and branches while it routes (see The ECO); that build is
superseded.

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
The GDS is streamed again, and the stage lists every change. While either
stage routes, the free stretches of the six nearest tracks on each side of
every clock trunk and branch wire on Metal3 to Metal5 and of its footprint
on the layer below are blocked, and the trunk and branch nets are held as
they are, so that no new wire runs beside them and the router moves none
of them; the blockages are removed before the database is written.

Sign-off's ``frozen`` check holds the result to the released top, and
``equiv`` proves the final netlist against the 1.1 synthesis (run r21):

==========================================  ==========
Figure                                      r21
==========================================  ==========
cells added                                 1,185
cells removed                               0
cells resized                               0
cells moved                                 0
nets rerouted                               2,515
registers proved (``equiv``)                2,843 of 2,843
setup slack, slow (release 1.0: +0.420)     +0.441 ns
hold slack, worst (release 1.0: +0.091)     +0.093 ns
``clk_fast`` skew (release 1.0: 0.448)      0.446 ns
insertion (release 1.0: 3.630)              3.628 ns
==========================================  ==========

Of the cells added, 468 are the patch's, 418 form the spare islands with
their tie cells, and the rest are the repairs' buffers and delay cells.
More nets count as rerouted than in r19 (2,158), because the router moved
released wires away from the guarded tracks.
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
sign-off pending rows of both levels            none                                    r21
top mutants caught, control                     18 of 20, as at 1.0, and survivor 96    r21
                                                proved equivalent
top DRC with the partition read                 16,384 off-grid pin markers, all in     r22
                                                the kit's table RAMs
==============================================  ======================================  =====

Every figure of release 1.0 holds or improves (README, Targets and
results). The control survivors are 98 and 104, as at release 1.0; the
third mutant that survived r19's draw (96, ``u_collect.sample_new`` never
reset) was proved equivalent by sign-off in r21, where r19's proof had
ended at its time limit.

These stay open whatever the runs give:

- The partitions have no spare cells. They get islands at their next
  layout, which release 1.1 does not make.
- 104 released cells of the top no longer drive a load after the ECO, and
  stay placed, because the ECO moves and removes no released cell.
- The new registers join existing scan chains, so chain 16 is 34 flops and
  chain 19 three flops longer than the other top chains. A load of all 20
  chains is still set by the partition's 885 flops, and only a load of the
  top's chains alone takes 34 more cycles (Santiam-WCE design plan, Scan).
- ``FAIL_VECTORS`` stopping at 65535 is not simulated, since no run reaches
  that count, and no mutant case covers it.
- The top's static IR drop takes the partitions' power from their Liberty
  views and a source at every strap pin, because no bump plan was given, so
  it is an estimate.
- The view check compares 42 ports in each mode, and no chip router has read
  the block LEF. Its largest difference, the ``apb_paddr[15]`` setup at the
  slow corner, is 0.100 ns, at the check's tolerance, with the Liberty view
  on the pessimistic side (run r21; 0.092 ns in r19).
- The GDS writer stamps each cell with its time, so a rebuilt GDS differs in
  those bytes only.
- The ECO's guards keep new wires off the clock trunks and branches only;
  the ``clk_half`` leaves that took the new registers arrive up to 125 ps
  later than at release 1.0, though not the latest of their clock (run
  r20; 132 ps on the released layout in run r26, whose figures set the
  leaf rule of the next functional ECO).
