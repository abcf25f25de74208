Santiam-WCE design plan
=======================

Design
------

Santiam-WCE is the waveform compare engine of a 64-pin tester pin ASIC in
IHP SG13G2. The pattern sequencer sends each test vector as two 98-bit beats
that carry a 3-bit waveform character for each pin and a timing-set number.
The block looks up each pin's table entry for that character and timing set,
fires the entry's drive and strobe events on the south edge in the
quarter-period slots the entry names, and judges the comparator bits that the
pin electronics return. Each pin has a fail counter, and each failing vector
is written to a fail log that APB reads on the APB clock.

The block takes one vector every four ``clk_fast`` cycles (133.33 MHz) on all
64 pins. Each pin has ``TG`` timing generators, 5 in this design, so a table
entry is 60 bits wide. What is seen at the ports and registers is given in the
interface specification.

Levels and units
----------------

The block has two levels. The partition is hardened once and placed four
times.

==========  ==============  ===========================  ==================
Level       Module          Instances                    RAMs
==========  ==============  ===========================  ==================
partition   ``wce_pgroup``  ``u_pg0`` to ``u_pg3``,      4 table RAMs
                            pins 16k to 16k+15
top         ``wce_top``     one                          2 fail-log RAMs
==========  ==============  ===========================  ==================

``TG`` is a parameter of ``wce_pgroup`` with a range of 3 to 5 and a default
of 5. The first plan had ``TG`` of 4. The value was set after the first
synthesis (run r01), which gave these logic cell counts without buffers and
tie cells, with 8,377 at the top for every value:

====  ===================  ===========
TG    Partition            Block total
====  ===================  ===========
3     5,609                30,813
4     6,788                35,529
5     7,758                39,409
====  ===================  ===========

``TG`` of 5 brings the total nearest 70,000 cells, and with it the table RAM
is the 256x64 macro.

The planned size, corrected to the cells measured at ``TG`` of 5, is given
below. The partition and top rows give sign-off's ``placed_cells`` figure
of each level (without fill, decap and tap cells) in run r15 and, for
release 1.1, run r21, whose top has the ECO's cells and spare islands (the
first build of 1.1, run r19, placed 20,206 at the top). The
block's row gives the placed cells of the top and four partitions, and
sign-off's ``all_levels_cells`` of the top's run, the logic cells of the top
and its four partitions, buffers and ties aside.

==================  ==============  ================  ===============  ===============
Level               Planned cells   Logic cells, r01  Sign-off, r15    Sign-off, r21
==================  ==============  ================  ===============  ===============
partition, each     15,000          7,758             13,866           13,866
top, its own        10,000          8,377             19,050           20,245
block, placed       70,000                            74,514           75,709
block, logic                        39,409            39,869           40,092
==================  ==============  ================  ===============  ===============

The design is not padded toward the estimate. ``TG`` is the only parameter
that moves the size, and it stands at the top of its range, so no allowed
value comes nearer. The estimate was made before the RTL was written, and a
partition needs about half of the 15,000 cells it assumed. Cells added only
to reach a size would serve no function, which the requirements rule out.

Units of the top:

======================  ====================  =================================================
Unit                    Clock                 Function
======================  ====================  =================================================
``wce_clkgen``          ``clk_fast``          clock muxes and dividers at the root,
                                              ``seq_clk``, ``vec_phase`` counter on the
                                              balanced tap
``wce_rstgen``          all                   reset synchronizers and their scan bypass
``wce_rx``              ``clk_half``          beat capture, vector assembly, ``seq_ready``
``wce_vecreg``          ``clk_vec``           vector register, vector counter, run state,
                                              stop, underrun
``wce_dist_bank`` (x4)  ``clk_vec``           one copy of the vector and its first-of-run
                                              flag above each partition
``wce_collect``         ``clk_half``          64 saturating fail counters, record builder,
                                              failing-vector pulse of each count edge
``wce_faillog``         ``clk_half``,         write pointer, Gray-coded count, read port
                        ``pclk``
``wce_apb``             ``pclk``,             APB slave, registers, engine handshake, table
                        ``clk_half``          and counter access, ``FAIL_LIMIT``,
                                              ``FAIL_VECTORS`` and the fail-limit stop
                                              (``clk_half``)
======================  ====================  =================================================

Units of the partition, all on ``clk``:

=====================  ============================================================
Unit                   Function
=====================  ============================================================
``wce_pg_seq``         takes the vector from the distribution bank and sequences
                       the four reads of each table RAM
``wce_table`` (x4)     address register, table RAM, read-data register at the RAM
                       pins, table access
``wce_pin`` (x16)      entry registers, slot scheduler with its output registers,
                       compare unit
``wce_fail_gather``    fail mask, conflict and valid strobe per vector
=====================  ============================================================

Kit cells are reached only through wrappers: ``wce_table_ram``,
``wce_log_ram``, ``wce_clock_gate`` (``sg13g2_slgcp_1`` with its test enable
on ``scan_en``), ``wce_clock_mux``, ``wce_sync`` (two-stage synchronizer)
and ``wce_root_clock`` (a buffer and an inverter that clock the engine reset
synchronizer's first two stages at the root, inside ``wce_reset_sync``).

=====================================  =====  ==================  =========  ================================
Macro                                  Count  Size (um)           Level      Clocks
=====================================  =====  ==================  =========  ================================
``RM_IHPSG13_1P_256x64_c2_bm_bist``    16     784.48 x 118.78     partition  ``clk_fast``
``RM_IHPSG13_2P_1024x32_c2_bm_bist``   2      685.49 x 385.37     top        port A ``clk_half``, B ``pclk``
=====================================  =====  ==================  =========  ================================

All signal pins of these macros are on the bottom edge. ``A_DLY`` and
``B_DLY`` are tied high and the BIST inputs are tied off. ``TG`` of 3 or 4
would select ``RM_IHPSG13_1P_256x48_c2_bm_bist`` (596.48 x 118.78 um) in
place of the 256x64 macro.

Clocks and modes
----------------

===============  ==============================  ========  =====================================
Clock            Source                          Period    Clocks
===============  ==============================  ========  =====================================
``clk_fast``     port, west edge                 7.5 ns    tables, schedulers, compares, fail
                                                           results, ``vec_phase``
``clk_half``     divide-by-2 of ``clk_fast``     15 ns     receiver, collector, fail-log write
                                                           port, engine side of the handshake
``clk_vec``      divide-by-4 of ``clk_fast``     30 ns     vector register, vector counter,
                                                           distribution banks
``pclk``         port, north edge                20 ns     APB slave, fail-log read port
``scan_clk``     port, north edge                40 ns     all registers in ``shift``
``seq_clk``      ``clk_half``, forwarded         15 ns     the sequencer, outside the block
``pe_clk[3:0]``  ``clk_fast``, forwarded         7.5 ns    the pin electronics of each partition
===============  ==============================  ========  =====================================

``clk_fast``, ``clk_half`` and ``clk_vec`` form one synchronous family.
``pclk`` is asynchronous to it.

The clock muxes and the dividers sit at the clock entry on the west edge. The
divider registers and the engine reset synchronizer's first two stages are
the only registers clocked at the root. The dividers are clock-generator
cells and are left out of all skew figures. The two synchronizer stages hang
on a buffer of their own (``u_rstgen.u_eng_sync.u_clock``), on which the
``func`` SDC defines ``clk_reset``, a generated copy of ``clk_fast``, so that
the mean ``clk_fast`` arrival stays that of the balanced registers. The divide-by-4
register toggles at the ``clk_fast`` edges where the divide-by-2 register is
low. Both registers reset to 0, so both divided clocks rise on the first
``clk_fast`` edge after the release, and every rising edge of ``clk_vec`` is
a rising edge of ``clk_half``. The generated clocks are defined on the
outputs of the bypass muxes that follow the dividers.

==========  ===============  ==========================================  ==================================
Mode        ``scan_mode``    Clock at the registers                      Timed
==========  ===============  ==========================================  ==================================
``func``    0                ``clk_fast``, ``clk_half``, ``clk_vec``,    the family, ``pclk`` and all
                             ``pclk``                                    port budgets
``shift``   1                ``scan_clk``                                scan shift at 25 MHz
==========  ===============  ==========================================  ==================================

In ``shift`` the muxes put ``scan_clk`` at the roots of ``clk_fast`` and
``pclk``, and the bypass muxes pass the root past both dividers. All
registers then shift on ``scan_clk``. The partition has one clock port,
``clk``, which carries ``clk_fast`` in ``func`` and ``scan_clk`` in
``shift``.

``vec_phase[1:0]`` tells the partitions which ``clk_fast`` cycle of the vector
period is current. It comes from a 2-bit counter at the top, clocked from the
balanced ``clk_fast`` tap and not from the root, because the partitions'
registers that sample it are clocked at the end of the tree. The counter
resets to 3 with the engine and reads 0 in the cycle after each ``clk_vec``
edge, in step with the divider. The testbench's latency checks rely on
it, because a partition that sampled the vector in the wrong phase would
fire its events a cycle off.

``seq_clk`` is ``clk_half`` taken from a tap balanced with the receiver
registers, which gives the sequencer's launch and the receiver's capture the
same clock arrival. ``pe_clk[k]`` is ``clk_fast`` taken from a tap in
partition k balanced with the port registers of that partition. The pin
electronics time ``pe_*`` against it.

Resets
------

=======================  ==================  =============  ===============  ========================================
Reset                    Synchronizer        Assertion      Release          Resets
=======================  ==================  =============  ===============  ========================================
engine                   ``rst_n``, three    at a           at a             all ``clk_fast``, ``clk_half`` and
                         stages on           ``clk_fast``   ``clk_fast``     ``clk_vec`` registers except the RAM
                         ``clk_fast``        edge           edge             input registers and the held APB
                                                                             reply, the dividers included
engine copy in ``pclk``  ``rst_n``, two      at a ``pclk``  at a ``pclk``    ``pclk`` copy of the log count, request
                         stages on           edge           edge             registers of the engine handshake
                         ``pclk``
APB                      ``presetn``, two    at a ``pclk``  at a ``pclk``    APB slave and its local registers
                         stages on           edge           edge
                         ``pclk``
=======================  ==================  =============  ===============  ========================================

The engine reset is synchronous in assertion as well as release. A table RAM
input that changes between clock edges, inside the RAM's hold window, can
disturb a stored word, and the tables must survive ``rst_n``. The registers
that drive the RAM addresses, data and enables therefore have no reset, and
the rest of the engine enters and leaves reset at a clock edge, where recovery
and removal checks time the reset net like any other path. The dividers are
held in reset with the engine and take the reset at their data input. The
divided clocks then stop low at a clock edge without a short pulse, and they
restart together on the first ``clk_fast`` edge after the release.

The engine reset synchronizer has three stages. The first takes ``rst_n`` at
a rising edge of the root buffer, the second at its falling edge, and the
third, on the balanced tap, drives the engine reset. The dividers stand at
the root, about 3.3 ns ahead of the tap, so the output register changes too
late for them: their clear takes the second stage, which holds the level
that the third takes at the next edge. At the edge where the engine enters
reset the dividers are therefore cleared too, and neither divided clock
rises there. Through the reset the clear holds while the phase counter holds
its reset value, and it ends with the third stage, so the first edge after
the reset is a rising edge of both. Entry and release stay two ``clk_fast``
edges after ``rst_n``. The first stage's output has half a cycle to settle
before the second takes it, and the second a half cycle before the dividers
and the third stage take it. The two root stages end the last scan chain
(see Scan), and sign-off reads both as clocked apart from the balanced
registers (a ``[[timing.offset]]`` entry, as for the dividers).

The APB side takes the engine's reply (``reply_data``, ``reply_error``)
across the handshake as held data. The reply has no reset and changes only
at a new request, so a reply taken after ``rst_n`` falls, before the ``pclk``
copy stops the APB side from taking replies, is the one from before the
reset.

The ``pclk`` copy of ``rst_n`` is synchronous in both directions too. It
brings the APB side's log count to zero two ``pclk`` edges after ``rst_n``
falls, and from that edge log reads and engine accesses end with
``apb_pslverr``, so no record from before the reset is served after the
engine has cleared its count. An assertion at once was rejected, because
the handshake registers would then change between ``pclk`` edges while the
APB state machine, which only ``presetn`` resets, samples them. The request
registers of the handshake hang on this copy and not on ``presetn``, and
``presetn`` alone cannot leave a handshake half done. The APB reset ``presetn`` is synchronous in both directions. All three
synchronizers are bypassed when ``scan_mode`` is high. What each reset does
alone is given in the interface specification.

``rst_n`` must be held low for at least 16 ``clk_fast`` cycles (120 ns, six
``pclk`` periods), so that the ``pclk`` copy also takes it at a ``pclk``
edge. ``seq_clk`` stops low with the divided clocks during an engine reset.
The sequencer therefore cannot take its reset from ``seq_clk``, and the
integration notes state how it is reset.

Pipeline
--------

Cycles are ``clk_fast`` edges counted from E, the ``clk_vec`` edge at which
the vector register takes the vector. E is a multiple of 4.

================  ===================================================  ====================  ================
Cycle             Register                                             Unit                  Clock
================  ===================================================  ====================  ================
E-4 or E-2        second beat captured                                 ``wce_rx``            ``clk_half``
E                 vector register and vector number                    ``wce_vecreg``        ``clk_vec``
E+4               distribution bank                                    ``wce_dist_bank``     ``clk_vec``
E+5               partition vector capture (``vec_phase`` 0)           ``wce_pg_seq``        ``clk_fast``
E+6 to E+9        address register, pins 0 to 3 of each RAM            ``wce_table``         ``clk_fast``
E+7 to E+10       RAM read edge                                        table RAM             ``clk_fast``
E+8 to E+11       read-data register at the RAM pins                   ``wce_table``         ``clk_fast``
E+12              entry registers of all 16 pins                       ``wce_pin``           ``clk_fast``
E+13+s            output registers for slot s (0 to 3)                 ``wce_pin``           ``clk_fast``
E+13+s+d          ``pe_cmp`` input register, strobe in slot s,         ``wce_pin``           ``clk_fast``
                  compare delay d
E+28              ``fail_valid``, ``fail_mask``, ``conflict``          ``wce_fail_gather``   ``clk_fast``
                  at the partition ports
E+30              collector samples the partition results              ``wce_collect``       ``clk_half``
================  ===================================================  ====================  ================

The second beat is captured at E-4 when its capturing edge is itself a
``clk_vec`` edge, and at E-2 otherwise, because the vector register takes a
vector only at the first ``clk_vec`` edge after its capture. Each table RAM
reads the entries of its four pins in the four cycles of the vector period.
The data of the pins read earlier is held, and the entry registers of all 16
pins load together at E+12. The entry registers are clock-gated on this load.
Each pin's scheduler then chooses in one cycle which generator fires in the
current slot. The vector number, timing set and
last flag travel to the collector through a matched delay at the top. The
collector pairs each result with its vector by this fixed timing, without a
tag.

Latency budget
--------------

The latency is counted from the ``clk_fast`` edge at which the second beat is
first presented at the west edge, one ``clk_half`` cycle before the edge that
captures it, to the edge that raises the slot 0 event.

==========================================  ===============  ===============
Step                                        Capture at E-2   Capture at E-4
==========================================  ===============  ===============
second beat presented                       E-4              E-6
vector register                             E                E
slot 0 output registers                     E+13             E+13
latency                                     17 cycles        19 cycles
==========================================  ===============  ===============

The limit is 24 cycles (Santiam-WCE requirements, Targets), which leaves
five cycles in reserve for registers that timing may need. A register added
to the path must be added in all four partitions alike. All partitions take
the vector from their banks on the same ``clk_vec`` edge, and all entry
registers load at E+12. The latency is therefore equal on all 64 pins by
construction. The testbench measures both figures in its workload run.

Run control
-----------

The run state (stopped, armed, running, draining) is held at ``clk_vec`` in
``wce_vecreg``. An arm command opens the sequencer port, and the first
complete vector starts the run. The receiver drops ``seq_ready`` only at the
edge that accepts a second beat marked last that completes a vector. A
second beat marked last with no held first beat is discarded as a framing
error and leaves ``seq_ready`` high, so a stray beat can neither end a run
nor close the port.

The stop command (``CTRL`` bit 2) ends a run from APB while the engine is
armed or running. It closes the sequencer port at once, drops a held first
beat and any complete vector not yet taken, and lets the engine drain as
after a last vector. A run can therefore be ended without ``rst_n``.

From release 1.1 a run also stops when the number of its failing vectors,
``FAIL_VECTORS``, reaches a non-zero ``FAIL_LIMIT``. Both registers sit on
the engine side in ``clk_half``, beside the compare delay. The collector
passes a pulse at each count edge whose vector fails on any pin, the
engine side counts it, and the vector that brings the count to the limit
raises the same stop request that an accepted stop command raises, so the
port closes and the engine drains exactly as for a stop. A sticky flag
reaches ``STATUS`` through the status synchronizer.

Each distribution bank presents ``vec_first`` with the first vector of a
run, and the compare units use it to close their windows (see Compare unit).

The clear command (``CTRL`` bit 1) empties the fail log and the fail
counters, sets ``FAIL_VECTORS`` to 0 and clears the overflow, conflict,
framing and fail-limit flags. Arm and clear
are accepted only while the engine is stopped and every partition is idle.
A write with both bits set clears and then arms. The states, the commands
and their outcomes where requests meet are given in the interface
specification.

RAM read path
-------------

The table RAM reads in each ``clk_fast`` cycle while running, and its read
path must close in one 7.5 ns period at the slow corner.

==================================================  ===========
Item                                                ns
==================================================  ===========
``clk_fast`` period                                 7.500
setup uncertainty, 3% of the period                 -0.225
RAM clock-to-output, slow corner                    -5.151
5% late derate on the clock-to-output               -0.258
left for the wire, the register's setup and skew    1.866
==================================================  ===========

The read-data register is placed at the RAM's pins with no logic in between.
The 5.151 ns figure of the 256x64 macro holds only at the lightest output
load and the sharpest clock edge in its timing model, and a short wire keeps
the load there. A RAM's clock may be taken up to 0.6 ns early, inside the
skew limit, to widen the path. An early RAM clock eases hold at the RAM
inputs and costs setup there, where the address registers have most of a
cycle to spare.

Hold at the RAM inputs is about 0.85 ns at the address and up to 1.16 ns at
the data and mask pins at the slow corner, and 0.34 ns at the fast corner.
A register that drives a RAM input directly cannot cover this with its
clock-to-output delay, and the RAM inputs get hold repair at both corners.

Compare unit
------------

The pin electronics answer a strobe ``CMP_DELAY`` cycles (2 to 9) after it
fires. Each pin registers ``pe_cmp`` at the port in each cycle and keeps the
expectation of each strobe (event code and vector) in a delay line. The tap
for the programmed delay meets each answer with the expectation of its
strobe, and the compare rules are applied in strobe order. The per-strobe
results then pass a second delay of 9 minus the programmed delay, and each
result leaves the compare unit in the cycle it would with a delay of 9. A
vector's fail bits are therefore complete at a fixed cycle, and the partition
presents them at E+28 whatever the compare delay. The last strobe of a vector
fires at E+16, and at the longest delay its answer is registered at E+25.
That leaves three cycles for the compare, the realignment and the gather
before E+28, which is a ``clk_vec`` edge. The compare delay is static while
the engine runs, because it can be written only while stopped.

A window stays open across vector boundaries, and a pattern can end with a
window open. The first vector of a run arrives with ``vec_first``, and each
compare unit closes its window without judgement before it judges that
vector's first strobe. A window of one pattern is therefore never judged by
the strobes of the next. The compare rules are given in the interface
specification.

Clock distribution
------------------

``clk_fast`` leaves the root mux at the west edge on a trunk of placed
buffers to a centre point above the partitions. From there an H tree with
equal legs reaches the four partition clock pins, with its buffers 15 um
above the pins and one every 250 um along the legs. The H-tree buffers are
fixed in place, because legalizing had moved one by 570 um and spread the
partition clock pins by 0.14 ns (run r07). The top's own ``clk_fast``
registers (``vec_phase`` and the engine reset synchronizer among them) take a
tap of their own, delayed to the partitions' internal arrival.

``clk_half`` and ``clk_vec`` start at the dividers near the root. Each
divider mux drives two placed buffers, one for the registers that run free
and one for the clock pins of the clock gates. Every tap and every net behind
a gate gets a tree of its own, and delay cells at the root of each branch
bring the mean arrival of its registers within 0.05 ns of the partitions'
internal arrival (run r07). The distribution banks are thereby balanced
against the partitions' capture registers, and the collector and the engine
side of the handshake against the partitions' result and table registers.
``seq_clk`` leaves from a tap beside an ungated receiver register. All trees
route around the keep-out in the north-east corner.

The partition's tree below its clock pin is built from a plan. Each clock
gate is moved to the middle of its registers, and the gated branches are
built before the main tree, which then balances them at their built depth.
The tree uses the 8 and 16 drive buffers only. The table RAM clock pins are
taken off the tree, and each comes back on a leaf buffer of its own at the
registers' mean level, because three RAM clocks had come first in the tree
and widened its spread (run r09). ``pe_clk`` leaves from a buffer
beside the leaf buffer of the partition's port registers, on the same input
net and of the same cell.

The top is balanced to the partition's clock latency as built. Once the
partition is routed, its latency from the clock pin to every register and to
the registers on its ports is measured at the slow corner with the late
derate, and the top's configuration reads these figures. A rebuilt partition
is therefore measured again before the top is laid out. Typed figures had
left the top balanced 0.55 ns early against a rebuilt partition.

====================================================  ==========  =====================================  ===============================
Insertion delay                                       Planned     Measured                               Run
====================================================  ==========  =====================================  ===============================
top tree, ``clk_fast`` pin to partition clock pin     2.5 ns      2.02-2.09 ns                           r15
partition tree, clock pin to register, mean           1.5 ns      1.384 ns                               r15
partition tree, clock pin to register, latest                     1.507 ns                               r15
``clk_fast`` pin to every family sink, latest         4.0 ns      3.630 ns                               r15
====================================================  ==========  =====================================  ===============================

The limit is 5.1 ns from the ``clk_fast`` pin to every sink of the three
clocks, which leaves 1.1 ns of the plan as margin for the built trees. Skew is
held to 0.6 ns within each clock and between ``clk_fast`` and either divided
clock at each communicating register pair. The tree builder is bounded to
0.2 ns in the partition and 0.3 ns in each tree of the top, which leaves the
rest to the balance between them.

=============================================  =============================  ===============================
Skew over the whole block, slow corner         Measured                       Run
=============================================  =============================  ===============================
``clk_fast``                                   0.448 ns                       r15
``clk_fast`` inside each partition             0.258 ns                       r15
``clk_half``                                   0.413 ns                       r15
``clk_vec``                                    0.429 ns                       r15
``clk_fast`` to a divided clock, pairs         0.363 ns                       r15
=============================================  =============================  ===============================

The divider registers are clock-generator cells at the root and are left out
of these figures. The earlier layouts missed the ``clk_fast`` limit inside
the partition's own tree (0.698 ns over the block in run r08 and 0.720 ns in
run r10), which the tree plan above replaced.

Cross-clock timing
------------------

No multicycle path is used. All paths inside the family are timed at the
nearest pair of launch and capture edges, which is one ``clk_fast`` period
(7.5 ns) between ``clk_fast`` and a divided clock and one ``clk_half`` period
(15 ns) between the two divided clocks. Hold is checked at the common edge.

=============================================  =============================================  =============
Launch                                         Capture                                        Setup window
=============================================  =============================================  =============
receiver (``clk_half``)                        vector register (``clk_vec``)                  15 ns
vector register (``clk_vec``)                  receiver (``clk_half``)                        15 ns
distribution bank (``clk_vec``)                partition vector capture (``clk_fast``)        7.5 ns
handshake engine side (``clk_half``)           partition table access, ``cmp_delay`` use      7.5 ns
                                               (``clk_fast``)
partition results, table data (``clk_fast``)   collector, handshake engine side               7.5 ns
                                               (``clk_half``)
=============================================  =============================================  =============

These checks are at least as tight as the design needs. The analysis
assumes a launch at every edge of the launching clock, while the design
launches crossing data at most once per period of the slower clock and often
samples it later (the collector takes a result two cycles after it changes).
A single-cycle check therefore needs no proof or assertion, and it closes
because each crossing runs from a register to a register with little or no
logic between. The distribution banks stand right above their partition's
input pins. The longest crossings run from the outer partitions to the
collector and the handshake registers in the middle of the top strip, over
about 2 mm of buffered wire, which is expected to take a small part of the
7.5 ns period. Flat routed timing of the six clock-pair directions confirms it.

``pclk`` crossings use two-stage synchronizers, the request and acknowledge
handshake with held data, and the Gray-coded log count. They are bounded by a
maximum delay in the constraints, with the reason written beside it.

Floorplan
---------

The block is 4,320 x 1,814.4 um, 9,000 sites by 480 rows. The four
partitions stand in a row along the south edge, ``u_pg0`` at the west, with
their origins at x = 14.88 + 1,080k um and y = 18.9 um. The five rows below
them hold the south-edge port buffers. The top strip above them, 461.16 um
high, holds from west to east the clock entry, dividers, reset and receiver,
the vector register, the distribution banks above their partitions, the
collector and APB with the APB pins on the north edge, and the two fail-log
RAMs side by side with their pins facing south.

A 300 um square keep-out for the process monitor fills the north-east corner.
It is a placement and routing blockage on all layers.

Both outlines are set by the die-area goals of the limits, which follow from
the 52% partition utilization and the 30 um channel limit (Santiam-WCE
requirements, Targets). The partition's goal is 1,402,000 um² and the
block's 7,840,000 um². The block's width is four partitions of 1,050.24 um,
three channels of 29.76 um and 14.88 um at each end, which is four partition
pitches of 1,080 um less one channel. Its height is the 18.9 um port strip,
the 1,334.34 um partition and the 461.16 um top strip, so its area is
7,838,208 um².

The first outlines, taken from the first placement at ``TG`` of 5 with 20%
added for the tree and repair (run r03), were 1,050.24 x 1,368.36 um and
4,320 x 1,848.42 um. The routed partition then stood at 50.7% utilization
(run r06), below the target. The partition was cut by nine rows, taken from
the pin logic, and the block by the same height.

Partition
~~~~~~~~~

The partition's four RAMs form a column flush with the east edge of its core,
as two back-to-back pairs, each RAM's pin edge facing a band of logic. Table
0 faces the pin logic, tables 1 and 2 a middle band of 151.2 um (40 rows),
and table 3 a north band of 88.1 um. Each band carries some 280 nets of each
RAM that faces it west to the logic column. The north band keeps its height,
because a 54 um band failed global routing on table 3's nets. A logic column
west of the RAMs carries the read data south to the pin logic, which fills the
core below y = 526 um with the registers of each pin above that pin's ports.
The 321 south-edge ports (``pe_*`` of 16 pins and ``pe_clk``) stand in pin
order from west to east, and all other ports are on the north edge.

The outline is sized for the 52% utilization target with the RAMs and the
cells of the partition's first whole sign-off run (r06), which include the
clock tree and all repair. The core is 2,184 sites wide, which leaves a logic
column of 263.84 um west of the RAMs against the 250 um it needs for the
read-data bits of all four RAMs and the north-edge nets. The core height is
the least whole number of rows that holds the area. One row stays free at the
north and south edges, where the grid cannot join the edge rails, and two
sites at the east and west edges keep rails and RAM straps off the boundary.

==============================================  ============================
Item                                            Value
==============================================  ============================
RAM size (um)                                   784.48 x 118.78
four RAMs (um²)                                 372,722
standard cells after tree and repair, r06       350,090
(um²)
core needed at 52% (um²)                        1,390,023
core, 2,184 sites by 351 rows (um)              1,048.32 x 1,326.78
core area (um²)                                 1,390,890
outline, 2,188 sites by 353 rows (um)           1,050.24 x 1,334.34
die area (um²), goal 1,402,000                  1,401,377
utilization with the cells of r06               52.0%
logic column west of the RAMs (um)              263.84
channel (um)                                    29.76
partition pitch (um)                            1,080
==============================================  ============================

Sites are 0.48 um wide and rows 3.78 um high. The utilization of the routed
partition at this outline is 51.8% in run
r15.

Power grid
----------

Both levels use Metal1 rails, horizontal Metal5 straps and vertical TopMetal1
straps on ``VDD`` and ``VSS``. The Metal5 straps cross the Metal4 supply
pins of each RAM and connect to them. The partition's TopMetal1 straps are its
supply pins. The top's TopMetal1 straps run the full block height on the same
pitch and offset and lie on the supply pins of each partition. They are the
block's supply pins for the chip's TopMetal2 above.

The strap pitch therefore divides the partition pitch, and the partition
origins lie on that grid. The TopMetal1 pitch is 72 um, a fifteenth of the
1,080 um partition pitch. The first strap is centred 18 um from the
partition's west edge and 32.88 um from the block's. Straps of both layers
stop at the keep-out.

The static drop limit of 3% per rail is shared as 2.0% inside a partition
and 1.0% at the top, because the drops of the two levels add.

Power and the drop are judged at full throughput, over the workload's
stretch of 750 vectors at one every four cycles, in which each table RAM
reads in every cycle (``sustained_start_ns`` to ``sustained_end_ns``, in
``func`` at the typical corner). Most of the workload run is the table load
over APB with the engine idle, and its average is not the block's
operating power. At full throughput the sixteen table RAMs take 105.9 mW
(49.634 pJ a read at 133.33 MHz) of the block's 287.6 mW (run r36).

Power recovery
--------------

Release 2.0 removes clock activity that the function does not need. At
full throughput each table RAM still reads in every cycle, because the
pipeline takes one pin's word a cycle. Everything else that was clocked in
every cycle without cause is gated, and the partition's core stops while
the engine is stopped and no table access is pending.

Held read data
~~~~~~~~~~~~~~

Each table reads the words of its four pins in the four cycles of a vector,
and ``read_data`` takes each word from the RAM pins in the cycle after its
read. In release 1.2.1 three held stages shifted ``read_data`` along in every
cycle, so that the four words stood together when ``entry_load`` moved them
to the pins. In release 2.0 each held stage loads ``read_data`` directly, in
the one cycle of the vector that holds its pin's word, through a clock gate
of its own. The enables are bits of the sequencer's read pipeline
``read_stage``, which is set at the capture edge and shifted once a cycle:

===============  ===========================  =====================
Register         Loads in the cycle           Gate enable
===============  ===========================  =====================
``held_pin0``    three before ``entry_load``  ``read_stage[3]``
``held_pin1``    two before ``entry_load``    ``read_stage[4]``
``held_pin2``    one before ``entry_load``    ``read_stage[5]``
``read_data``    every cycle of the core      core gate
===============  ===========================  =====================

The pins see the same four words at ``entry_load`` as before, so the four
pins that share a RAM keep equal latency. A vector that is not valid sets
no ``read_stage`` bit and loads nothing. Nothing is added between the RAM
outputs and ``read_data``.

Write data and capture
~~~~~~~~~~~~~~~~~~~~~~

The RAM write-data register ``ram_din`` loads only in the cycle that starts
an access of its table, through a gate enabled by the sequencer's
``access`` bit for that table, the register that also selects the access
address. It held the constant APB write data in every cycle before.

The sequencer's capture registers (``cap_valid``, ``cap_ts``,
``cap_char``) load once a vector. They stand behind a gate whose enable is
``take_q``, a register loaded with ``vec_phase == 3``, which equals the
local phase decode that selected the capture edge before.

Core clock gate
~~~~~~~~~~~~~~~

Each partition's ``clk`` splits in two below its clock pin. The free branch
runs in every state and clocks ``pe_clk``, the port registers (the
``pe_drv_*`` and ``pe_stb_*`` outputs and the ``pe_cmp`` samples), the
sequencer, and the clock gates of the held stages, the write data, the
capture registers and the pins' entry registers. The core branch starts at
one clock gate, ``u_core_gate``, and clocks the rest:

=====================================  ==========================================
Unit                                   Registers on the core branch
=====================================  ==========================================
``wce_table`` (x4)                     RAM, its address and enables, ``read_data``
``wce_pin_sched`` (x16)                strobe code and conflict flag
``wce_pin_cmp`` (x16)                  strobe line, due strobe, results, window
``wce_fail_gather``                    every register
``wce_pg_seq``                         ``tbl_rdata``
=====================================  ==========================================

The gate cannot stand at the clock pin, because ``pe_clk`` and the port
registers must keep running and keep their timing against it. ``pe_clk``
therefore still leaves beside the leaf buffer of the port registers, on
the free branch.

Each RAM's clock pin is on the core branch, beside its address, enable and
read-data registers, so that the RAM paths share the branch down to their
leaves. The held-stage and write-data gates stay on the free branch. Hung
under the core gate, they made the core branch 0.5 ns deeper and added
about 9,000 um² of tree, and a core gate in each table and pin, all on one
enable, added 4 mW of tree at full throughput (run r38).

The gate's enable is the sequencer register ``core_enable``. It is loaded in
every cycle with the OR of these terms:

* a valid vector at the capture edge, or a captured valid vector;
* any bit of ``read_stage``, or ``entry_valid``;
* ``tbl_req``, a table access under way, or ``tbl_ack``;
* any core register of a pin not at its idle value (strobe code, conflict
  flag, strobe line, due strobe, result line, ``fail``);
* any register of the fail gather not at zero.

The gate therefore opens in the cycle after a valid vector is seen at the
capture edge, which is the first cycle in which the core takes anything
from it (the RAM address and ``window_clear``), so the first vector after an
arm has the latency of every other vector, 17 or 19 cycles by its capture
edge (Latency budget). A table request opens
it in the cycle in which the sequencer raises ``access``, which is the cycle
in which the RAM address register takes the access. The gate closes one
cycle after the last of these terms falls, when the last vector's events
have fired and its compares and fail record have left the partition. This
holds at the last vector, at a stop and at the fail-limit stop, because the
terms follow the partition's own registers and not the engine's state.

Under idle inputs every core register is then at a fixed point: the lines
hold zeros, the window state holds because no strobe is due, and the RAM
enables are low. Stopping the clock there changes no value that a port
can see. The RAM address registers alone still follow the local phase
while the core runs idle, and they are read only with the enable that they
load together with it. A fire output is a free-running port register loaded
from ``entry_valid``, which is low whenever the gate is closed, so no fire
output is held high.

``core_enable`` and the registers behind the gates reset asynchronously,
except the RAM address, enable and write-data registers, which keep no
reset, as in release 1.2.1 (RAM read path). ``core_enable`` resets to 1, so
the core is clocked while ``rst_n`` is low, the RAM address and enables
take their idle values there, and every gate latch takes a known value in
the first low phase of ``clk`` in reset. The gate closes after the first
edge out of reset, and a table access at any time after it opens the gate
through ``tbl_req``. ``ram_din`` is unknown until the first access and is
read only with a write enable. ``scan_en`` drives the test enable of every
gate, so shift clocks every register.

Every gate's enable is a register (``core_enable``, ``take_q``, the table's
``access`` bit, ``read_stage`` and ``entry_load``, itself ``read_stage[6]``),
so each enable has a full cycle to the gate, and sign-off times it by the
clock-gating check in both modes at both corners.

=============================  ==============================================
Requirement                    Shown by
=============================  ==============================================
``pe_clk`` runs in every       the gate checks over every bench run, which
state, ``pe_*`` timing         count cycles with the core stopped; sign-off's
                               ``slack`` on the ``pe_*`` ports in ``func``
closing                        the gate checks at every closing edge; the
                               cases ``mutant_gate_early`` (locked bench)
opening                        ``vector_latency_cycles`` 19 and
                               ``latency_spread_cycles`` 0 in
                               ``test=workload``; the gate checks
table access                   ``test=table_access`` and ``test=apb_reset``;
                               the gate checks; ``mutant_gate_access``
reset                          the four-state simulation, with every gate's
                               enable and latch known after reset
scan shift                     ``scan-shift-pg`` and ``scan-shift-top``
                               through every chain; a netlist case with the
                               core gate's test enable tied low
enable timing                  ``make gate-enables`` (a register behind each
                               gate enable); sign-off's ``slack``
equal latency                  ``latency_spread_cycles`` 0
=============================  ==============================================

The gate checks are a module of assertions bound into the partitions under
the bench, in files of their own outside the locked bench, run over every
bench run by ``make gate-checks``.

Clock tree and repair buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In release 1.2.1 the partition's tree used 170 ``buf_16`` and 447 ``buf_8``
buffers. Its leaf buffers stood a median 270 um from the eight registers
that each drives, because legalizing kept them out of the pin guides, so
each leaf carried a long wire of its own in every cycle. After the tree is
built, each leaf buffer of a register cluster now joins its registers'
guide, moves to their middle and takes the 4-drive cell, which its short
net needs, all in one step on every register leaf. The RAM leaves and the
forwarded clock taps are added after it: each tap copies its leaf's cell,
the RAM leaves keep the 8-drive cell and are hung where the registers'
mean arrival is, and the partition's latency is measured again on the
routed layout for the top. The gated branches take an 8-drive root buffer
in place of the 16-drive one of the main tree.

Each partition spent 4.17 mW in timing repair buffers, most of them on the
table read-data and address paths between the RAM column and the pins. The
held stages now load from ``read_data`` in parallel, so each ``read_data``
bit has four loads in its table and one into its pin's entry register. The
table registers are kept beside their RAM pins, and the repair is judged by
the count and power of repair buffers at placement.

Spares
~~~~~~

Both levels carry spare islands on the rule of "Spares of the next
layout", each spare with a tie cell of its own, and every routing stage
blocks Metal2 over the outputs of unused spares. The islands are placed
after the scan chains are stitched, so no spare flip-flop joins a chain.
The partitions get spares for the first time, and their area counts in the
partition's utilization.

Scan
----

All registers are scan flops. The chains are stitched by location after the
first global placement, four in each partition and four at the top, 20 in
all. At each level the flops are grouped by functional clock, each group is
ordered in a serpentine over bands of eight rows, and the list is cut into
four chains of equal length. A lockup latch is placed where a chain passes
from one clock tree to another. Every partition register is on ``clk``, so
the partition's chains have none.

At the top the divider registers, clocked at the root, end the last chain,
so that no register of the balanced trees shifts from them. The ``clk_fast``
registers on the balanced tap shift just before them. The dividers pull the
mean ``clk_fast`` arrival about 1 ns ahead of that tap, and a tap register
next to a scan port had given 0.983 ns of port skew against 0.5 ns (run
r08).

In ``shift`` the divided clocks lose the divider's delay when it is bypassed,
and the ``pclk`` tree runs from its own root mux. The ``scan_clk`` input of
the ``pclk`` root is therefore balanced with the ``clk_fast`` family, so that
the ``pclk`` registers shift at the family's arrival. They arrived 1.6 ns
early without it, which failed shift-mode hold and port skew (run r08).

No chain ends on a synchronizer's first stage, and each first stage shifts
only into its own second stage, which keeps its output off any route to a
scan port or a lockup latch. The engine reset synchronizer's two stages at
the root end the last chain after the dividers, the second last, and no
lockup latch stands between registers at the root, which share its edge.
The second stage takes the falling edge, so in shift it takes its first
stage's bit half a cycle later: a load leaves both with the same bit, and
the chain shifts one cycle fewer than its flops. Its data and scan inputs
are the same net, the first stage's output, so its scan enable selects
nothing and is tied low; on ``scan_en`` it would be a half-cycle path from
the tester's 16 ns budget, which no layout meets. ``scan_en`` reaches the scan flops and the test
enables of the clock gates through a separate buffer tree. Until stitching,
the scan outputs are tied low in the RTL.

The functional ECO of release 1.1 joined its 34 new ``clk_half`` registers
to chain 16 and its three ``pclk`` registers to chain 19, which left the
top's chains at 736, 702, 702 and 703 flops against 702, 702, 702 and 700 in
release 1.0. A scan load takes as many shift cycles as the longest chain
that it loads, and one capture cycle follows. No ATPG has been run on the
block, so no pattern count is known, and the cost is given per 1,000
patterns at the 25 MHz shift clock (``make scan-shift-cost``):

=========================  ==========  ==========  ==========================
Load                       1.0         1.1         Added per 1,000 patterns
=========================  ==========  ==========  ==========================
all 20 chains together     886         886         none
the top's 4 chains alone   703         737         34,000 cycles, 1.36 ms
=========================  ==========  ==========  ==========================

The first row is how the block is loaded from its 20 scan ports, and how the
shift simulation loads it. The partition's chains of 885 flops are the
longest there, so the ECO costs no shift cycle. Only a test that loads the
top's chains alone, or a chip that joins chain 16 to other chains, pays the
34 cycles a pattern.

A metal-only change can take most of it back. Runs of 11 consecutive flops
of chain 16 move into chains 17 and 18. Each move cuts three scan links
(``SCD`` pins) and lays three: the flops on either side of the run are
joined, and the run goes between two neighbours of the target chain. Every
flop of a run and both ends of its target link are ``clk_half`` registers,
so no lockup latch is needed, and no link that leaves a synchronizer's first
stage is cut. The cheapest moves found on the 1.1 layout lay 103 um and
350 um of new links, the longest 151 um, all in the north band near
``u_rx`` (x about 600 um) and ``u_collect`` (x about 1,650 um). The chains
would be 714, 713, 713 and 703 flops, 715 cycles a pattern for the top
alone, 22 of the 34 cycles saved. The new links branch from the flops'
functional outputs, so the change needs shift-mode hold and functional
timing checked again, and a hold repair may need delay that the spare
islands do not hold. It is not made in release 1.1.

Since release 2.0 both levels are stitched afresh with each layout. The
partitions' chains are 884 and 885 flops, and the top's 712, 712, 712 and
710 (709 shift cycles on the last), which spreads the registers added
since release 1.0 over all four. The plan's 702 counted release 1.0's top,
and the four scan ports are the interface's, so the top's chains stay above
it; a load of all 20 chains still takes 886 cycles, set by the partitions.
The islands' spare flip-flops join no chain.

Layout closing
--------------

Each level is built in stages from its synthesized netlist: floorplan, scan
flop swap, power grid, placement with scan stitching, clock tree, routing and
an ECO stage on the routed database. The ECO stage extracts the routed wires
as sign-off does, with the kit's nominal rules, the technology LEF's cut
resistances and the capacitance scaled by 1.12 for the slow corner and 0.88
for the fast one. It repairs slew, capacitance, setup and hold in ``func``,
then in ``shift``, where ``scan_en`` is free and its tree is timed. Only the
changed cells are legalized and only the touched nets routed again, and every
change is listed with the layout.

Slew is repaired with a 12% margin after routing, because sign-off's
capacitance scale reads slews about 1.10 times the flow's on the same wires.
The partition's first sign-off found 45 pins over the 1.0 ns limit on the
``scan_en`` tree (run r06), which the functional constraints hold at 0 and
leave untimed in the flow.

Functional ECO and spare cells
------------------------------

Release 1.1 adds the fail-limit stop to the top as a functional ECO on the
released top, so the partitions and every released cell of the top stay as
they were. The released RTL and layout scripts stay as they are in the
release commit, from which ``make release-1.0`` rebuilds the released
databases and holds them to the release's checksums. The 1.1 RTL is
synthesized again, and ``scripts/eco_patch.py`` derives the change between
the released routed netlist and the new synthesis: 37 new registers, 431
gates and 468 nets, and 174 register inputs of ``wce_apb`` rewired. Of the
900 register inputs whose logic the new synthesis restructured, 726 compute
the same function as before, shown with decision diagrams, and keep their
routed logic. It writes the change as a patch of plain commands,
``eco/release-1.1/wce_top.patch.tcl``, which ``flow/eco_apply.tcl``
sources on the released database. The patched netlist is proved equal to
the RTL before layout (``eco-patch-equiv``), and sign-off's ``equiv``
proves the final one.

New cells are placed at the mean of the cells on their nets and legalized
with every released cell locked. A new register's clock pin joins a leaf of
its clock tree whose registers see the tree's median arrival within 50 ps,
the nearest such leaf that still has room under the library's fanout limit
of eight. Reset and scan-enable pins join the nearest leaf of their trees
with room; a tree whose leaves are all full gets a buffer beside a leaf, on
the same net above it. The new registers are loaded through plain enables
and need no clock gate, so no new branch has to be balanced. They are scan
flops and join a chain of their own clock between two flops of that clock,
never behind a synchronizer's first stage or among the divider registers,
and a new first stage is followed by its own second stage.
``flow/eco_close.tcl`` then repairs shift and functional mode with the
released cells held, so that repairs only add cells, and takes the changed
paths to the released setup slack. ``flow/eco_check.tcl`` times both modes
at both corners again and fails the stage on any open item. Skew and
insertion are measured again on the result by sign-off's clock checks and
by ``make clock-skew``, because every added load moves the arrival of its
leaf.

The rule of release 1.1 chose leaves by arrival alone, and it joined new
registers to leaves up to 258 um from the leaf's nearest sink or driver.
Eleven ``clk_half`` leaves grew by 101 to 304 um of routed wire, the worst
slew at their sinks rose by up to 157 ps and their latest arrival by up to
132 ps, which left them up to 133 ps behind the median arrival of
``clk_half`` (run r26). Over the fourteen leaves that took new registers,
the added arrival is close to 11 ps for each register joined and 0.22 ps for
each micron of added leaf wire. Where the farthest new register of a leaf
stood within 60 um of it, each register cost the leaf 5 to 19 ps, and where
it stood 140 um or more away, 24 to 47 ps.

The next functional ECO therefore joins a new register only to a leaf that
has an existing sink or its driver within 50 um of the register (Manhattan
distance between cell centres), and only one new register to each leaf. By
the figures above, one register at the limit adds about 22 ps to its leaf,
which keeps every leaf within 25 ps of its arrival, half of the 50 ps window
in which leaves are chosen. A register with no such leaf gets a leaf buffer
of its own beside it, on the net above the nearest leaf, as a full tree
does. ``make clock-leaves`` lists every leaf that grew, with its sinks'
slew and arrival before and after, and is run on the ECO's result.

The change must not reach the released clock tree through its wires either.
New wires beside a trunk couple onto it and delay every register behind it:
the first build of the ECO (run r19) laid 2.7 mm of new Metal5 wiring beside
clock nets whose own wires were unchanged, and the ``clk_fast`` arrival at
the partitions rose by 7 to 11 ps. While either ECO stage routes,
``flow/eco_guard.tcl`` therefore blocks the free stretches of the six
nearest tracks on each side of every trunk and branch wire on Metal3 to
Metal5 and of its footprint on the layer below, holds the trunk and branch
nets as special wires so that the router routes round them instead of
moving them, and keeps new cells off the held wires on the pin layers while
they are legalized. The blockages are removed before the database is
written. Leaves are left free, since new cells sit under them and the new
registers join them. Run r20 compares the settings; with six tracks every
clock figure is at release 1.0's or better.

The top's sign-off configuration is that of the ECO. It keeps the locked
limits, holds the result to the released top with ``[frozen]`` (placement,
pins, pin order, outline, ports), compares the final netlist with the 1.1
synthesis in ``equiv``, and gives the ECO its own targets as goals: setup
and hold slack no worse than the released top's and no released cell moved
or removed.

The same stage places spare cells for later metal-only changes. Each island
holds the 11 cells that a small logic fix needs: inverters, the two
two-input gates from which any function can be built, an AND-OR and an
OR-AND gate for a gated term, a multiplexer for a select, a buffer for a
long or loaded net, and a scan flip-flop with reset for a missing state
bit. The flop is a scan flop, so that a fix that uses it can stitch it into
a chain and add no register outside scan. The gates are of drive strength 2
where the library has it, because a spare drives a longer wire than the
cell it stands in for.

=====================  ======  ============================
Cell                   Count   Use
=====================  ======  ============================
``sg13g2_inv_2``       2       inversion
``sg13g2_nand2_2``     2       any function, with the NOR2
``sg13g2_nor2_2``      2       any function, with the NAND2
``sg13g2_a21oi_2``     1       AND-OR term
``sg13g2_o21ai_1``     1       OR-AND term
``sg13g2_mux2_2``      1       select
``sg13g2_buf_4``       1       long or loaded net
``sg13g2_sdfrbpq_1``   1       state bit with reset, scan
=====================  ======  ============================

Every input of a spare is tied low through a tie cell of its own spare, and
every output is left open. The flop's scan inputs, clock and reset are tied
in the same way. The names start with ``spare_``, and ``spare_N_K`` is cell
K of island N. Nineteen islands stand over the top's cell area, 209 spare
cells and their 209 tie cells in all:

========  ============================  ==========================================
Islands   Centres (um)                  Area
========  ============================  ==========================================
0 to 5    x = 200 to 2,450, y = 1,450   band north of the partitions, west of the
                                        log RAMs
6 to 11   x = 200 to 2,450, y = 1,700   the same band
12, 13    x = 2,950 and 3,650,          band below the log RAMs
          y = 1,390
14        x = 4,160, y = 1,430          below the keep-out, north-east corner
15 to 18  x = 540 + 1,080k, y = 9       port rows below the partitions, one below
                                        each partition
========  ============================  ==========================================

The twelve islands of the north band form a grid of six columns 450 um
apart and two rows 250 um apart, where most of the top's logic stands, so
that no cell there is more than about 340 um from an island. The islands in
the port rows serve the south-edge port buffers, which were 1,334 um from
the nearest island without them. The centres are set in the top's
configuration, and the placed-cell table of each layout counts the spares
placed and those that each release used (release 1.1 used none). The
partitions have no spare cells in release 1.1, because they are not laid out
again. They get islands at their next layout.

Spares of the next layout
~~~~~~~~~~~~~~~~~~~~~~~~~

A spare output is reached through a Via1 on its Metal1 shape. The output of
``sg13g2_mux2_2`` has one Metal2 track over the part that can hold the via
(cell x 4.32), as has that of ``sg13g2_sdfrbpq_1`` (cell x 16.32), and the
other spare types have two to four. A Metal2 wire of another net on that
track leaves no legal Via1 on the pin. In the 1.1 top six of the 19
multiplexer outputs and two other spare outputs lie under such wires, five
of them under the tie nets of their own islands and three under routed
signals, and the metal-only ECO's router could reach neither of the two
multiplexers it tried (run r35). No supply shape takes part.

While any stage of the next layout routes, a Metal2 routing blockage
therefore covers each spare output pin that is not in use: the pin's
bounding box widened by 0.2 um east and west, so that every track over the
pin keeps its via pad, and by 1.0 um north and south, so that a Metal2 exit
to a free Metal3 track stays open. The blockages are removed before the
database is written, as the clock guards are, and a metal-only ECO keeps
them over the spares that it does not use. A routed layout must show no
shut spare output in ``make spare-access`` with
``SPARE_ACCESS_OPTIONS=--require-access``.

Islands stand on a 150 um grid over the squares of each level that hold 25
logic cells or more, so that every cell has two islands within 150 um
(Manhattan) and three within 225 um. A single-strength routed driver gives
up to 17.5 ns per pF at the slow corner and carries 57 fF at the 1.0 ns
slew limit (run r30). The 90th percentile of the top's single-strength
nets carries 18.8 fF of wire in run r32's sign-off extraction, so at the
spare placement's 0.85 ns target
it takes about 150 um of new wire at 0.169 fF per um, with 4 fF for the new
pin. Three neighbouring islands hold the cells of the 1.2 fix (36 gates,
3 repeaters, 2 holders and 2 flip-flops), and the two nearest hold the 20
spares that it took from islands 4 and 10. ``wce_apb``, which both
releases changed, gets two islands a square. The port rows, whose logic is
port buffering, get small islands.

=====================  ==============  =====================
Cell                   Island          Port-row island
=====================  ==============  =====================
``sg13g2_inv_2``       4               2
``sg13g2_nand2_2``     4               1
``sg13g2_nor2_2``      3               1
``sg13g2_a21oi_2``     2
``sg13g2_o21ai_1``     1
``sg13g2_mux2_2``      1
``sg13g2_buf_4``       2               2
``sg13g2_sdfrbpq_1``   1
spares, with ties      18, 386.5 um²   6, 108.9 um²
=====================  ==============  =====================

Each spare keeps a tie cell of its own. The budget by unit, from the 1.1 top
and the released partition (``make spare-budget``, run r35):

=========================  ===========  =======  ======  ==========  ============
Unit                       Logic cells  Islands  Spares  Area (um²)  Of its logic
                                                                     area
=========================  ===========  =======  ======  ==========  ============
``wce_collect``            7,369        20       360     7,729       5.5%
``wce_vecreg``             3,037        18       324     6,956       11.8%
``wce_apb``                2,508        10       180     3,865       8.3%
``wce_faillog``            1,202        9        162     3,478       18.4%
``wce_dist_bank`` (x4)     883          6        108     2,319       11.5%
``wce_rx``                 828          6        108     2,319       9.4%
port rows                  1,069        19       114     2,068       24.9%
top                        16,958       88       1,356   28,735      9.0%
``wce_pin`` (x16)          6,005        21       378     8,116       4.7%
``wce_table`` (x4)         4,872        26       468     10,048      7.5%
``wce_pg_seq``             1,578        5        90      1,932       6.7%
partition, each            12,720       52       936     20,096      5.9%
=========================  ===========  =======  ======  ==========  ============

``wce_clkgen``, ``wce_rstgen`` and ``wce_fail_gather`` are served by their
neighbours' islands. The budget is sized for fixes of the 1.2 kind. A change
of the 1.1 kind (37 registers and 431 gates in ``wce_apb``) is beyond the
180 spares over that unit and stays an all-layer ECO.

Metal-only ECO of release 1.2
-----------------------------

Release 1.2 serves an engine access that ``presetn`` cuts exactly once
(interface revision 1.2). The base layers of release 1.1 have gone to the
mask shop, so the change is made in metal only: every cell and every fill
cell stays where release 1.1 put it, and the new function is taken from
the spare islands through their pin connections.

The fix adds two state bits to ``wce_apb`` on ``pclk``. ``held_access``
records that the selected transfer was decoded as an engine access and
``held_issued`` that its access went to the engine. Neither reset clears
them, since they must outlive ``presetn``; a cycle with ``apb_psel`` low
or the end of the transfer clears them, and the engine reset seen in
``pclk`` clears ``held_issued``. In the APB reset a transfer counts as
decoded only from the edge that issues its access. A transfer that finds
``held_access`` set when it starts is not issued again: it waits for the
reply of its access, or ends with ``apb_pslverr`` when its access was
never issued or the engine was reset after it. Everything else in the APB
slave and in the engine is unchanged, so only the transfer state, the ready
and error registers, the request toggle, the request clock gate and the
log-clear hold see the change.

The 1.2 RTL is synthesized again. ``scripts/eco_spares.py`` compares the
new synthesis with the 1.1 routed netlist. For each register or clock-gate
input whose function changed it finds, with decision diagrams, a few nets
of the routed netlist (the old input among them, or an output of the patch
already built) whose values decide the new function, and a single routed
net that can take one new function at every reader is replaced as a whole.
The functions are mapped onto the spare cell types by synthesis, with the
set of types whose islands lie nearest. The gates of each output's cone
first go into the nearest island, or pair of islands, that holds them. That
placement is then refined gate by gate against an estimate of each net's
slew: the driver's slew per pF of load, by its output stage, times the
load of the spanning tree over the net's pins. The figures are measured on
the first 1.2 layout (``make eco-reach``, run r30): a single-strength
routed gate gives 15 to 17.5 ns per pF and so carries about 60 fF at the
1.0 ns limit, a spare of drive 2 about twice that, and the patch's wires
0.17 fF per um of span. A routed net keeps its routed pins in the tree, so
the readers of a weak routed driver gather in the island nearest it, and
the refinement also chooses which routed nets a spare buffer repeats. A
routed net whose driver is at the fanout limit is not read, and routed nets
that a run has shown unreadable may be listed in
``eco/release-1.2/spares_avoid.txt``, as are spares that the router cannot
reach, each with its reason. The two new registers take spare
flip-flops. Each joins a leaf of the free ``pclk`` tree whose registers see
the tree's median arrival within 50 ps, the nearest with room and with a
sink or its driver within 150 um (the spare's place is fixed, so the 50 um
rule of the next functional ECO cannot be met), and a scan chain between
two ``pclk`` registers. Their reset pins are held high by a spare of the
same island whose inputs stay tied low, the ``o21ai_1`` where it is free,
since it is the weakest driver of logic. The result is
``eco/release-1.2/wce_top.spares.tcl``, a script of four commands that name
each spare used, each new net, each pin taken off its net and each pin
joined. The patched netlist is proved equal to the 1.2 RTL before layout.

``flow/eco_metal.tcl`` runs the script on the released 1.1 top. It adds,
removes and moves no cell, keeps the tie cells of the used spares, routes
only the nets whose pins changed with the clock guards of release 1.1, and
holds every other net's wiring. The data nets of the 1.1 top's setup paths
within 60 ps of the slack that the change must hold (under 0.50 ns at the
slow corner, ``flow/eco_setup_nets.tcl``) are guarded as the clock trunks
are: a layout without that guard laid a new net beside one of them, which
lost 11 ps (run r30). Metal1 to Metal3 were tried first; the
branches then ran at twice their length round the held wiring, and Metal4
and Metal5 were opened on that evidence (run r28). Timing, slew and antenna
faults may only be mended with wiring and further spares. The stage times
both modes at both corners and writes the GDS again. Sign-off's
``[frozen]`` keeps the base layers, the placement, the pins, the outline and
the ports of the 1.1 top and lists the unchanged layers, and ``equiv``
proves the final netlist against the 1.2 synthesis. The clock tree is not
kept, because the two spare flip-flops become new sinks of ``pclk`` leaves.

The final spare script was laid again with the changed nets held to lower
layers (``make metal-layers``, runs r33 and r34). With Metal1 to Metal3 the
router left one short on Metal2 beside the held wiring of release 1.1, and
the stage wrote no layout. With Metal1 to Metal4 the layout missed the slew
limit at five pins of ``eco_148_y`` (1.050 ns at the slow corner), whose
single-strength driver then carried 67.4 fF. Both settings also took wiring
off Metal5, because a changed net whose 1.1 wiring ran higher is laid again
lower. The 1.2 fix therefore needs Metal1 to Metal5 and Via1 to Via4, nine
mask layers. A metal-only ECO tests its layer choice again on its final
spare script: each lower top layer is laid with that script and judged by
the stage's check and by sign-off's slack and electrical checks, and the
release takes the fewest layers at which every limit is met, counted from
the comparison with the start, removals included.

The islands of release 1.1 stand 450 um apart, one to two cells of a type
each, and the routed logic that the fix reads is of single strength. The
36 gates of the patch take six islands, 130 to 550 um from the APB logic.
With the gates placed by output cone alone, the layout missed the slew
limit at 36 pins and setup by 0.220 ns at the slow corner (run r28); the
refined placement reads every weak routed net from islands 4 and 10, 170
to 215 um from its driver, and meets every limit (runs r30 and r32).
Islands for the next metal-only change should still stand closer to the
logic that a fix is likely to touch, with more buffers: a single-strength
gate reaches about 300 um of new wire at the slow corner with no other
load, and about 150 um once its routed wire and the placement's margin are
counted (Spares of the next layout).

Routing layers
--------------

===========  =======================  ======================================
Level        Signals                  Supply
===========  =======================  ======================================
partition    Metal1 to Metal5         Metal1, Metal5 and TopMetal1, with its
                                      TopMetal1 straps as supply pins
top          Metal1 to TopMetal1      Metal1, Metal5 and TopMetal1, with its
                                      TopMetal1 straps as supply pins
===========  =======================  ======================================

TopMetal2 belongs to the chip. Top-level signals on TopMetal1 run between the
straps.
