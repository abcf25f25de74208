Santiam-WCE release 1.2
=======================

Release 1.2 corrects how the Santiam-WCE APB port treats an engine access
that a reset of the APB side cuts. Releases 1.0 and 1.1 served such an
access again when the reset ended, with the table registers at their reset
values, so a software reset during a table write could overwrite table
entry 0 without an error. Release 1.2 serves the access once. The change is
made after the base layers of release 1.1 went to the mask shop, as a
metal-only ECO on the released 1.1 top built from its spare cells, with
every cell and every fill cell where release 1.1 put it and the partitions
exactly as released.

Release 1.2 is signed off. ``make signoff`` from a clean checkout rebuilt
releases 1.0 and 1.1 from their commits, showed the partition equal to
release 1.0's, made the 1.2 top by the metal-only ECO and gave SIGNOFF PASS
for both levels, with ``frozen`` (base layers kept) and ``equiv`` passing at
the top, and every project script passed (run r32, commit 619ee75).
Release 1.2 is commit c352f03.

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r32
``wce_top``                SIGNOFF PASS, 32 checks passed         r32
project scripts            every script passes                    r32
=========================  =====================================  ===============================

``signoff run --release``, which allows no open item and holds the figures
to those recorded, then gave SIGNOFF PASS for both levels on the same
layouts at commit c352f03: the partition with 30 checks passed in 16
minutes, the top with 33 in 10 minutes (run r32). ``make handoff`` at that
commit wrote the hand-off manifest of 31 files with the tree clean, and
``make check-views`` passed on them.

Erratum of releases 1.0 and 1.1
-------------------------------

The Santiam-WCE interface, revision 1.2, section Erratum of releases 1.0
and 1.1, states the old behaviour by kind of access. With ``apb_psel``
held high through a reset of the APB side, releases 1.0 and 1.1 issue the
cut engine access again each time the handshake is free while the reset
lasts and once more when it ends, with ``TBL_ADDR``, ``TBL_DATA0`` and
``TBL_DATA1`` at their reset values. A table write then writes the old data
at the old address and zeros at address 0, a table read returns entry 0,
and an arm or a stop is refused the second time. Run r23 counted two to
seven services of one access on the release 1.1 RTL. Software for those
releases should not assert ``presetn`` while an engine access is under way,
or should write table entry 0 again after such a reset.

The fix
-------

Interface revision 1.2 states the outcome of each kind of access. An engine
access is served at most once. The APB side keeps through its reset that
the selected transfer was decoded as an engine access and that its access
was issued. Neither reset clears these two bits; a ``pclk`` edge with
``apb_psel`` low or the end of the transfer does. A transfer still selected
when the reset ends is not issued again. It takes the reply of its one
access, or ends with ``apb_pslverr`` and no effect when that access had not
been issued or the engine was reset after it. A transfer begun in the
reset is issued as soon as the handshake is free. Every other outcome of
the interface is unchanged.

The change adds two registers (``held_access`` and ``held_issued``) and a
few gates to ``wce_apb``. A review of the change's plan, interface and RTL
before layout found four faults (rows K1 to K4 of the design review). The
RTL and the interface were corrected for all of them, and
``test=apb_reset`` checks each case (runs r24 and r27). The bench's figures
did not move: latency 19 cycles, spread 0, 4.00 cycles a vector.

===========================================  =============  =============
Bench figure                                 release 1.1    r27
===========================================  =============  =============
bench runs, top                              17 of 17       17 of 17
lines and branches, top                      673/675,       682/682,
                                             307/308        313/313
mutants caught, all and control, top         30/30, 18/20   30/30, 17/20
mutants caught, all and control, partition   30/30, 20/20   30/30, 20/20
===========================================  =============  =============

Control mutant 96 (``u_collect.sample_new`` never reset), outside the
changed logic, was proved to change no output in run r21 but ended at its
proof's time limit in run r27, so the control count reads one lower; its
analysis is in run r27. No mutant of the changed logic survives.

The metal-only ECO
------------------

``make release-1.1`` rebuilds the released 1.1 top from its commit on
release 1.0's rebuild and holds six of its files to the release's
checksums. ``scripts/eco_spares.py`` derives the change between that
top's routed netlist and the 1.2 synthesis and writes
``eco/release-1.2/wce_top.spares.tcl``, whose four commands name each spare
used, each new net, each pin taken off its net and each pin joined; its
summary beside it gives the functions, the spares and the moved inputs. It
places the patch's gates by the slew that each net's load gives its
driver, so that the single-strength routed nets it reads are read from the
nearest islands, and chooses which of them spare buffers repeat (run r30).
The 1.1 netlist with those connections made is proved equal to the 1.2
RTL (``make eco-spares-equiv``). ``flow/eco_metal.tcl`` applies the script
to the 1.1 database and routes only the changed nets, with every other
net's wiring held, the clock guards of release 1.1, and the same guards
beside the nets of the 1.1 top's two setup paths under 0.50 ns; it checks
both modes at both corners and writes the GDS again. Runs r28 and r30 give
the runs, the layers opened and why.

The change reads as follows:

==============================================  =========================
Item                                            Count
==============================================  =========================
register and clock-gate inputs given a new      7 (``apb_state``,
driver                                          ``pready``, ``pslverr``,
                                                ``request_toggle``, the
                                                request clock gate)
routed net replaced at every reader             1 (``_06654_``, at 6
                                                inputs of the log-clear
                                                hold)
new registers                                   2, spare flip-flops
spare gates                                     36
spare buffers as repeaters                      3 (``_00532_``,
                                                ``_00534_``,
                                                ``eco_148_y``)
tied spares holding a reset pin high            2 (``o21ai_1``)
nets added                                      43
==============================================  =========================

The new registers join ``pclk`` leaves chosen by arrival
(``clknet_leaf_11_pclk_free_tap_out`` and
``clknet_leaf_10_pclk_free_tap_out``, 1.749 and 1.760 ns against the
median 1.768 ns) and scan chain 19 between two ``pclk`` registers, which
makes chain 19 two flops longer.

Spares used and left
--------------------

==========  ====  =====  ===============================================
Island      Used  Left   Left by type
==========  ====  =====  ===============================================
3           5     5      buffer, ``nand2``, ``nor2``, ``o21ai``,
                         flip-flop
4           10    0
5           7     3      ``nor2``, ``o21ai``, flip-flop
9           4     6      buffer, inverter, ``nand2``, ``nor2``,
                         ``o21ai``, flip-flop
10          10    0
11          7     3      buffer, ``o21ai``, flip-flop
13 others   0     10     each
==========  ====  =====  ===============================================

The multiplexer of each island is left out of every count: the router found
no access point to the outputs of two of them with the 1.1 wiring held
(``eco/release-1.2/spares_avoid.txt``). Of the 209 spares of release 1.1,
43 are used and 147 usable ones are left.

Changed layers
--------------

Metal1 to Metal5 and Via1 to Via4 change; TopVia1 and TopMetal1 stay as
released. Metal1 to Metal3 alone routed the changed nets at twice their
length round the held wiring and missed the slew limit at 55 pins (run
r28), so Metal4 and then Metal5 were opened. Wire and vias by layer in run
r32 (``make metal-diff``):

=========  ==========  ============  ===========  ============
Layer      wire added  wire removed  vias added   vias removed
           (um)        (um)          (cut above)  (cut above)
=========  ==========  ============  ===========  ============
Metal1     1,927.94    0             241          139
Metal2     4,102.08    383.67        426          128
Metal3     4,500.51    511.02        273          13
Metal4     3,331.75    301.14        224          5
Metal5     9,383.12    319.39        0            0
TopMetal1  0           0             n/a          n/a
=========  ==========  ============  ===========  ============

The via columns name the cut above each layer (Via1 above Metal1).

ECO figures
-----------

Sign-off of the 1.2 top in run r32, against release 1.1's top in run r21
(slow corner with maximum RC unless named):

==========================================  ============  ============  ==========
Figure                                      release 1.1   release 1.2   Limit
                                            (r21)         (r32)
==========================================  ============  ============  ==========
setup, worst mode                           +0.441 ns     +0.444 ns     0 ns
hold, worst corner and mode                 +0.093 ns     +0.093 ns     0 ns
cells added, removed, resized, moved        1,185, 0,     0, 0, 0, 0    0 at 1.2
                                            0, 0
nets rerouted                               2,515         107
flat setup, six clock-pair directions       +0.467 ns     +0.470 ns     0 ns
flat hold, six clock-pair directions        +0.114 ns     +0.114 ns     0 ns
``clk_fast`` skew over the block            0.446 ns      0.446 ns      0.6 ns
``clk_half`` skew                           0.412 ns      0.412 ns      0.6 ns
``clk_vec`` skew                            0.425 ns      0.425 ns      0.6 ns
``clk_fast`` to divided clock, pairs        0.361 ns      0.361 ns      0.6 ns
insertion from the ``clk_fast`` pin         3.628 ns      3.628 ns      5.1 ns
static IR drop (estimate)                   0.24%         0.24%         1.0%
power, workload run, typical                117.6 mW      117.7 mW
placed cells                                20,245        20,245
logic cells, all levels                     40,092        40,120
view check, largest difference              0.100 ns      0.095 ns      0.1 ns
latency, spread, cycles a vector            19, 0, 4.00   19, 0, 4.00   24, 0, 4
mutants caught, all and control             30/30, 18/20  30/30, 18/20
DRC, LVS                                    clean         clean
==========================================  ============  ============  ==========

Release 1.1's nets rerouted count its ECO's new cells' nets and the
released wires that its router moved; release 1.2's are the 107 changed
nets alone. The logic-cell count is sign-off's ``all_levels_cells`` of the
synthesis, which grows by the two registers and the gates of the fix; the
placed layout gains no cell. Power rose by 0.05 mW with the new wiring.
Every other figure holds or improves. The worst setup paths are those of
release 1.1, to ``u_apb.reply_data[44]`` and ``[34]``, whose nets the ECO
guarded while it routed. In shift mode the APB paths that the patch
lengthens read +14.320 ns at the slow corner (r21 +15.027 ns) of a 40 ns
period; that figure is not among the targets. The two ``pclk`` leaves that
the new registers joined grew from 46.7 to 190.9 um and from 53.8 to
130.2 um, their sinks' slew rose to 0.187 and 0.092 ns and their latest
arrival by 93 and 26 ps (``make clock-leaves``, run r32); no other leaf
changed.

Open items
----------

Each item below is a miss of the project's own targets or records, or a
limit of what the release checks; the sign-off pending list is empty at
the release commit.

==============================================  ======================================  =====
Item                                            State at release                        Run
==============================================  ======================================  =====
sign-off pending rows of both levels            none                                    r32
top mutants caught, control                     18 of 20, as at 1.1 (98 and 104         r32
                                                survive)
top DRC with the partition read                 16,384 off-grid pin markers, all in     r22
                                                the kit's table RAMs
==============================================  ======================================  =====

These stay open whatever the runs give:

- The partitions have no spare cells, and release 1.2 does not lay them
  out again; a fix inside a partition needs its next layout.
- 147 usable spares are left at the top, but none in islands 4 and 10,
  the two nearest the APB logic. The multiplexer of each island is left
  out of every count (``eco/release-1.2/spares_avoid.txt``). A later
  metal-only change to the APB side would need the islands 400 um and more
  away, which single-strength routed gates cannot drive at the slew limit
  (Santiam-WCE design plan, Functional ECO and spare cells).
- The two new registers join scan chain 19, now 705 flops against 702 in
  chains 17 and 18 (703 at release 1.1); chain 16 stays at 736, 34 flops
  longer (design review row J4). A load of all 20 chains is still set by
  the partitions' 885 flops.
- The new registers' ``pclk`` leaves grew, because a spare's place is
  fixed: 143 and 76 um from the leaves' nearest sinks, beyond the 50 um of
  the leaf rule for the next functional ECO (Santiam-WCE design plan,
  Clock tree).
- Control mutant 96 (``u_collect.sample_new`` never reset) ended at its
  proof's time limit in run r27; its analysis is in run r27's record. It
  was proved in r21 and r32's draw did not pick it.
- Every item open at release 1.1 that this release does not touch stays
  open as stated in Santiam-WCE release 1.1, Open items: the 104 unloaded
  released cells, ``FAIL_VECTORS`` at 65535 not simulated, the top's IR
  drop as an estimate, the view check's 42 ports, and the GDS time
  stamps.
