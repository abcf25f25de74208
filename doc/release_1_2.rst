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

Release 1.2 is not signed off. The RTL, the interface, the bench and the
ECO's netlist are complete and proved, but the metal-only layout misses the
slew limit of the functional constraints and setup at the slow corner
(runs r28 and r29). Release 1.1 (commit a9aa6ab) stays the signed-off
release. What follows describes the change and the state it reached.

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
summary beside it gives the functions, the spares and the moved inputs. The
1.1 netlist with those connections made is proved equal to the 1.2 RTL
(``make eco-spares-equiv``). ``flow/eco_metal.tcl`` applies the script
to the 1.1 database, routes only the changed nets with every other net's
wiring held and the clock guards of release 1.1, and writes the GDS again.
Run r28 gives the runs, the layers opened and why.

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
spare buffers as repeaters                      3
tied spares holding a reset pin high            2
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
3           7     3      buffer, ``o21ai``, flip-flop
4           8     2      ``nor2``, ``o21ai``
5           7     3      buffer, ``o21ai``, flip-flop
9           5     5      inverter, two ``nand2``, ``o21ai``, flip-flop
10          9     1      ``o21ai``
11          7     3      buffer, ``o21ai``, flip-flop
13 others   0     10     each
==========  ====  =====  ===============================================

The multiplexer of each island is left out of every count: the router found
no access point to the outputs of two of them with the 1.1 wiring held
(``eco/release-1.2/spares_avoid.txt``).

Changed layers
--------------

Metal1 to Metal5 and Via1 to Via4 change; TopVia1 and TopMetal1 stay as
released. Metal1 to Metal3 alone routed the changed nets at twice their
length round the held wiring and missed the slew limit at 55 pins (run
r28), so Metal4 and then Metal5 were opened.

=========  ==========  ============  ==========  ============
Layer      Added (um)  Removed (um)  Vias added  Vias removed
=========  ==========  ============  ==========  ============
Metal1     2,243       0             302         140
Metal2     5,604       370           431         128
Metal3     3,962       538           266         15
Metal4     3,477       485           180         3
Metal5     7,493       305           0           0
=========  ==========  ============  ==========  ============

The via columns name the cut above each layer (Via1 above Metal1).

ECO figures
-----------

Sign-off of the 1.2 top in run r29, against release 1.1's top in run r21
(slow corner with maximum RC unless named):

===========================================  ============  ============
Figure                                       r21 (1.1)     r29 (1.2)
===========================================  ============  ============
setup, worst mode                            +0.441 ns     -0.084 ns
hold, worst corner and mode                  +0.093 ns     +0.093 ns
pins over the slew limit (1.0 ns)            0             33
pins over the fanout limit (8)               0             1
cells added, removed, moved                  (1.1's ECO)   0, 0, 0
nets changed                                 2,515         107
LVS                                          clean         clean
DRC                                          clean         not run with
                                                           the partition
                                                           signed
``clk_fast`` skew, insertion                 0.446, 3.628  0.446, 3.628
``clk_half`` skew                            0.412         0.412
``clk_vec`` skew                             0.425         0.425
clock pairs                                  0.361         0.361
flat setup (six directions)                  +0.467        +0.456
flat hold (six directions)                   +0.114        +0.114
scan shift through 20 chains                 pass          pass
===========================================  ============  ============

Skew, insertion and flat timing are ``make clock-skew`` and ``make
flat-timing`` on the r29 layout, in ns. The guards of release 1.1 held the
clock trunks and branches: 990 of the 992 clock nets keep their wires, and
only the two ``pclk`` leaves that the new registers join were routed again.
Flat setup fell by 11 ps on the ``clk_fast`` to ``clk_half`` paths, below
release 1.1's figure.

The one setup miss is ``apb_paddr[7]`` to ``u_apb.pslverr`` through the
patch (1 of 6,677 endpoints); ``apb_state[2]`` meets by 0.011 ns and
``pready`` by 0.375 ns. The slew misses are at the slow corner only, on the
patch's reads of single-strength routed nets in islands 3, 5, 9 and 11 and
on a few long spare outputs; the fanout miss is the patch's read of
``net977``, whose buffer already drove eight loads. Run r29 lists the worst
paths by mode and corner.

Open items
----------

Release 1.2 is not signed off, and these items are its cause:

- Slew at 33 pins over 1.0 ns (worst 1.549 ns at ``spare_9_6/A1``),
  fanout 9 at ``rebuffer977/X`` and setup -0.084 ns at the slow corner
  (run r29), and the ECO stage's own check (setup -0.220 ns, 36 slew pins
  on its extraction, run r28), so ``make signoff`` stops at that stage. All
  stand in ``signoff/pending``. Three approaches were tried in run r28:
  opening Metal4 and Metal5, placing the gates by output cone with buffers
  near the weakest drivers, and inverting spares as repeaters. The patch's
  36 gates need six islands of release 1.1, 130 to 550 um from the logic
  they read.
- The derivation reads a routed net whose driver is at the fanout limit
  (``net977``); it should bar such nets.
- The spare multiplexers cannot be used: the router finds no access point
  to their outputs with the 1.1 wiring held (run r28).

The two ``pclk`` leaves that the new registers joined grew from 46.7 to
190.0 um and from 53.8 to 131.0 um, and arrive 61 and 25 ps later (``make
clock-leaves``, run r29); no other leaf changed. Not run on the 1.2 layout:
the congestion maps, the hand-off views and their check, the top's DRC with
the partition read, and ``signoff run --release``. The
partition's sign-off of run r21 stands, since its layout is release 1.0's.

From the bench (run r27): the twelve runs take 44 s against sign-off's 40 s
budget; the mutant case ``mutant_held_issued_unmasked`` is caught only by a
bound assertion, not at the ports; control mutant 96 was undecided by its
proof in run r27 and proved in run r29.

Carried from release 1.1: the partitions have no spare cells, 104 released
top cells are unread but placed, scan chains 16 and 19 are longer than the
others (19 by two more flops in 1.2), ``FAIL_VECTORS`` saturation is not
simulated, the top's IR figure is an estimate, no chip router has read the
block's LEF, and the GDS carries time stamps.
