Santiam-WCE verification
========================

The block is verified by one self-checking testbench, ``wce_tb`` in
``tb/wce_tb.sv``. It places ``wce_top`` as ``dut`` and drives every input
port: the sequencer beats, the APB bus, both resets, the scan controls and
the comparator bits that the pin electronics return. A reference model in
``tb/wce_model.sv`` predicts every output, and the bench compares the
``pe_*`` outputs in every ``clk_fast`` cycle and every APB result as it
completes. The same bench serves the partition, which it tests where it
stands in the top (``dut.u_pg0`` and its three copies) and as one more copy,
``part``, that the bench drives at its own ports.

Method
------

The bench and the model are written from the Santiam-WCE interface
specification. They drive and read the top's ports and, for ``part``, the
partition's ports as the specification lists them, and they name no signal
inside either. The checkers of ``tb/wce_assert.sv`` state rules of the same
specification (the compare delay range, the divided clocks' phase, table
access with the read pipeline empty), but they are bound into RTL modules
and so name those modules' signals.

For revision 1.1 the model, the bench and the run ``test=fail_limit`` were
written and committed on a branch that still held the release 1.0 RTL, and
were run against it (run r16) before the 1.1 RTL was merged. The RTL change
was made on another branch at the same time, so no part of the bench could
be taken from it. Where the bench and the 1.1 RTL disagree, the
specification decides, and a fault in the RTL is reported, not matched.

Reference model
---------------

The model is a SystemVerilog class that holds what the specification makes
visible: the table contents, the run state, the pairing of sequencer beats,
the vector counter and underrun record, every pin's window and compare
state, the fail counters, ``FAIL_VECTORS``, ``FAIL_LIMIT``, the sticky flags
and the fail log. The bench calls it at the ``clk_half`` edges that accept
a beat, at the ``clk_vec`` edges that take a vector, and when a strobe's
comparator bits are sampled, and schedules each vector's events in the
cycles that the interface's vector timing gives (slot ``s`` of a vector
taken at edge E at edge E+13+s). A vector is counted at its count edge E+8,
and its run ends at E+9 if it is the last. Its state is cleared as the
specification's reset rules say, at the edge where the engine enters reset.

The model's sequencer port is open from an arm until a last beat, a stop or
a limit stop, and a beat taken while it is closed is dropped without a
framing event. At each ``clk_fast`` edge the model counts first, then lets
the vector register take a vector, then pairs the beat, and only then
applies a limit stop that the count has found. A limit stop at its count
edge E+8 therefore lets the vector of that edge stand, pairs the beat of
that edge under the usual rules and then drops it.

A stop takes effect at its stop edge, the ``clk_half`` edge at which a stop
command is accepted or the count edge of a limit stop, and ``seq_ready``
falls at the next ``clk_half`` edge. The bench dates a stop command one
``clk_half`` edge before ``seq_ready`` falls. The vectors taken up to the
stop edge stand. The beat of the stop edge has been paired as in a run, so a
malformed one sets the framing flag, and it is dropped with the held first
beat and any complete vector not yet taken. The beat of the next edge
completes its handshake and is dropped without being paired. The model is
draining from the edge at which the bench learns of the stop, and returns to
stopped at the ninth ``clk_vec`` edge after the first ``clk_vec`` edge past
the stop edge, which for a limit stop is E+18. A stop cannot be dated while
``seq_ready`` is already low in a run (after a last beat, or just after an
arm), and there either outcome is accepted and the drain ends when
``STATUS`` first shows stopped. So is either outcome for a stop still
pending when a limit stop drops ``seq_ready``, since the engine may have
taken it at the count edge or after it.

A ``STATUS`` read is compared with the states that the model held during the
read's last 100 ns, with running counted as passed between armed and
draining. After a dated stop or a limit stop the bench knows the edges of
the drain, and every read is held to them. The interface states that a flag
change is seen from the third ``pclk`` edge after the ``clk_half`` edge that
follows it, and that the shown run state follows the engine one step per
``clk_half`` cycle. The bench takes each step as made at the ``clk_half``
edge after the engine's change and then seen as a flag change is, so a run
state is seen one ``clk_half`` cycle later than a flag changed at the same
edge. Reads set up from the edge that this gives for draining must show
draining, and reads from the edge for stopped must show stopped. Before
waiting for stopped, the bench places two reads around the second edge,
either one edge before it and one after, or two edges before it and at it,
whichever side has been read less. A transfer takes two edges, so two
drains in a run read both sides.

Where the specification leaves an outcome open (an engine access that starts
between the two ``rst_n`` rules, a table write cut by ``rst_n``), the bench
accepts every permitted outcome and updates the model from what it reads
back.

The pin electronics are modelled per pin. A device follows the expected
level, with glitches at a rate that each run sets, or takes random or stuck
levels so that strobes fail. Each strobe is answered ``CMP_DELAY`` cycles
after the pulse with the four comparator bits, and the window bits restart at
every strobe. Bits of pins that have no strobe due are random in every
cycle.

Runs
----

``design.json`` lists twelve runs, and ``designs/wce_pgroup.json`` lists the
same twelve. A run is named by its plusargs, ends with ``BENCH PASS`` or
``BENCH FAIL``, and stops at the first 40 errors or at a watchdog of 3 ms.
``+error_limit=N`` raises the error limit for a run repeated by hand.

=========================  =====================================================
Run                        Checks
=========================  =====================================================
``test=workload``          1,400 and 600 vectors back to back at one vector in
                           four cycles, with second beats captured in both
                           ``clk_vec`` phases. Prints the figures
                           ``cycles_per_vector``, ``vector_latency_cycles`` and
                           ``latency_spread_cycles`` (every pin, both phases),
                           and gives the activity for power. Also prints
                           ``sustained_start_ns`` and ``sustained_end_ns``,
                           the slot-0 events of the 100th and 850th vectors
                           over which the rate is measured, the window of
                           the power check.
``test=engine_reset``      ``rst_n`` alone in a running pattern and between the
                           two beats of a vector, an engine access set up in the
                           first ``pclk`` cycle after ``rst_n`` rises, a table
                           write cut by ``rst_n``, table contents kept. Then
                           two parts of their own (below): the fall of
                           ``rst_n`` swept across a ``CMP_DELAY`` read and a
                           table read (``engine_reset_reply``), and aimed at
                           the four ``clk_fast`` edges of a ``clk_vec``
                           period, stopped and armed
                           (``engine_reset_clocks``). ``+no_cut_reads``
                           leaves out the first part.
``test=apb_reset``         ``presetn`` alone in a running pattern and in the
                           handshake of a compare-delay write, a table write and
                           a table read at three offsets, ``presetn`` falling in
                           the ``pclk`` cycle that raises ``apb_psel`` (below),
                           then ``presetn``, APB transfers, compare-delay writes
                           and a table read in scan mode (below).
``test=table_access``      table registers, every entry bit at 0 and at 1 in
                           every RAM, table accesses refused while armed or
                           running and at 48 offsets around the last vector's
                           reads, then the port checks of ``part``.
``test=underrun``          idle vector periods, the underrun flag and
                           ``UNDERRUN_VEC``, and its clearing by arm.
``test=log``               log overflow, ``rst_n`` with a full log, the clear
                           command and the ``LOG_COUNT`` hold across it.
``test=compare``           every compare delay from 2 to 9 against random
                           devices, edge and window strobes of every kind,
                           then vectors with one conflict each, made by
                           generators 1 to 4.
``test=framing``           lone second beats, replaced first beats and the
                           framing flag until ``rst_n``, then malformed beats
                           at and after the stop edge of stop commands
                           (below).
``test=config``            ``CMP_DELAY`` limits, unmapped addresses, write-only
                           registers, back-to-back transfers, control
                           commands while stopped, armed, running and
                           draining, arm and clear in one write.
``test=sequencer_hold``    ``seq_ready`` after the last beat, with the next
                           pattern waiting for the next arm.
``test=random +seed=1``    six random patterns with stalls, random compare
                           delays, and ``rst_n`` or ``presetn`` at random points.
``test=fail_limit``        the fail-limit stop, below.
=========================  =====================================================

Every run also checks ``seq_clk`` and ``pe_clk`` at every edge, ``seq_ready``
against the beats and commands, and ``STATUS`` whenever it is read. The runs
``test=config``, ``test=framing`` and ``test=fail_limit`` must each read
``STATUS`` at both sides of the edge that shows a drain's end, and
``test=apb_reset`` must read it at that edge at least once.

Fail-limit stop
~~~~~~~~~~~~~~~

``test=fail_limit`` loads timing set 1 with two entries a pin on devices
stuck low: character 0 strobes for low and character 1 for high. A vector
therefore fails on exactly the pins given character 1, and the bench chooses
which vectors fail and where the count edge of the limit falls. In every
scenario the ``pe_*`` outputs are compared in every cycle, so a vector taken
after E+8, or one of E+1 to E+8 that is not taken, shows as wrong events. In
every run that the limit stops, ``seq_ready`` must fall at the ``clk_half``
edge after the count edge, neither earlier nor later. Once the engine is
stopped, the bench reads ``STATUS`` (bit 8 among the flags),
``VEC_COUNT``, ``UNDERRUN_VEC``, ``CMP_DELAY``, ``FAIL_LIMIT``,
``FAIL_VECTORS`` and ``LOG_COUNT``, and where the table says so every fail
counter and the new log records. Every ``STATUS`` read after a limit stop
must show draining from the edge that shows E+9 and stopped from the edge
that shows E+18 (see Reference model).

=================================  =====  ====================================================
Scenario                           Limit  Checks
=================================  =====  ====================================================
registers                          any    ``FAIL_LIMIT`` and ``FAIL_VECTORS`` read 0 after
                                          ``rst_n``; ``FAIL_LIMIT`` 0xFFFF, 0xA5A5, 0x5A5A and 1
                                          read back; writes of 0x10000, 0xFFFF0003 and
                                          0x80000000 end with ``apb_pslverr`` and leave it;
                                          ``apb_paddr[1:0]`` ignored
limit off                          0      520 vectors, 512 of them failing, fill the log
                                          exactly and run to the end; ``FAIL_VECTORS`` 512,
                                          and read while running; the first 300 fail on every
                                          pin, so every fail counter passes 256
log full                           2      the limit stops the run as usual, nothing is
                                          written, overflow and the flag are set
clear command                      2      the flag, ``FAIL_VECTORS``, the log and the
                                          overflow flag are cleared
mid-pattern                        3      second beats on ``clk_vec`` edges, so a second beat
                                          is taken at the count edge and dropped; vectors
                                          E+1 to E+8 judged, counted and logged, five of them
                                          failing, so ``FAIL_VECTORS`` reaches 8 and
                                          ``VEC_COUNT`` 24; a stop command in the drain ends
                                          with ``apb_pslverr``; every counter and the log
limit of 1                         1      arm clears the flag and ``FAIL_VECTORS`` (read while
                                          armed); ``FAIL_LIMIT`` writes while armed and
                                          running end with ``apb_pslverr`` and leave it, as
                                          does one with bit 17 set; a write and an arm just
                                          after the limit stop are refused unless the engine
                                          has stopped by then; a first beat taken at the
                                          count edge and
                                          dropped; a stall among E+1 to E+8, so seven vectors
                                          follow the limit's; every counter and the log
last vector at the count edge      2      the last vector is taken at the limit's count edge
                                          and ends the run as usual, nothing dropped, flag set
last vector before the count edge  2      the last vector is taken at E+5, so the limit is
                                          reached while draining: no stop, flag clear,
                                          counting goes on (``FAIL_VECTORS`` 3)
limit reached by the last vector   1      no stop, flag clear
malformed beat at the count edge   2      second beats on ``clk_vec`` edges; the beat at the
                                          count edge, a first beat that replaces the held
                                          one, sets the framing flag and is dropped
malformed beat after the count     2      the beat at the next edge, a lone second beat, is
edge                                      dropped and leaves the framing flag clear
stop sweep                         1      below
``presetn`` alone                  2      after a limit stop: a ``FAIL_LIMIT`` read set up in
                                          the first ``pclk`` cycle after ``presetn`` rises waits
                                          for the APB side and returns the limit;
                                          ``FAIL_VECTORS`` and the flag are kept
``rst_n`` alone                    6      a ``FAIL_VECTORS`` read set up in the first ``pclk``
                                          cycle after ``rst_n`` rises (either outcome, 0 if
                                          served); ``FAIL_LIMIT``, ``FAIL_VECTORS`` and the
                                          flag read 0
=================================  =====  ====================================================

The stop sweep first measures the time from a stop command's setup edge to
the edge that takes it, on a run without a limit. It then sets up stop
commands at that time before the limit's count edge, offset by -3 to +3
``pclk`` cycles. The limit is reached by vector 10 in one run and vector 11
in the next, so the count edges lie a ``clk_vec`` cycle apart and the setup
edges fall on a 10 ns grid around them. Each step must give one of the
outcomes that the interface states:

=======================  ==========================================  ==================================
Outcome                  Seen as                                     Expected
=======================  ==========================================  ==================================
stop before the count    ``seq_ready`` falls at or before the count  no ``apb_pslverr``, flag clear,
edge                     edge                                        limit reached while draining
stop at the count edge   ``seq_ready`` falls at the next edge, no    flag set
                         ``apb_pslverr``
stop after the count     ``seq_ready`` falls at the next edge,       flag set
edge                     ``apb_pslverr``
=======================  ==========================================  ==================================

A stop due more than 40 ns before the count edge (by the measured time)
must give the first outcome, and one due more than 40 ns after it the last.
The run fails when any outcome is never reached. If the same-edge outcome is
missing after 14 steps, up to eight more follow, each after an ``rst_n``
pulse of another length, which moves the divided clocks against ``pclk``.

A scenario that fails leaves the engine where the model cannot follow it,
so the bench notes the scenario and its error count and pulses ``rst_n``
before the next one. A repeat with ``+error_limit`` then shows every
scenario's result (run r16).

``presetn`` during an engine access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Interface revision 1.2 serves an engine access that ``presetn`` cuts at
most once. ``test=apb_reset`` drives ``presetn`` into each kind of engine
access (table write and read, arm, clear, stop, ``CMP_DELAY`` and
``FAIL_LIMIT`` writes, engine register reads) at the setup edge and in a
later wait state, with ``apb_psel`` held through the reset or dropped in
it, and checks the reply, the registers after the reset, table entry 0
and the engine's state against the model:

==================================  ========================================
Case                                Expected
==================================  ========================================
``apb_psel`` held, access issued    one service, and the transfer ends after
                                    the reset with that service's reply;
                                    a table read loads ``TBL_DATA``
``apb_psel`` held, access waiting   ``apb_pslverr``, no effect
for an earlier handshake
``apb_psel`` dropped in the reset   the reply is dropped, and the next
                                    transfer is served as a new one
``rst_n`` after the access was      ``apb_pslverr``
issued
transfer begun in the reset         one service, issued as soon as the
                                    handshake is free, reply after the reset
waiting access dropped as           served once, reply dropped; the transfer
``presetn`` takes hold              raised next is served with its own reply
==================================  ========================================

The last two cases, and the setup-edge case with a handshake under way,
are swept over the distance to the earlier handshake and the ``pclk``
phase, and each sweep must meet both outcomes that the interface allows
(runs r24 and r27). A bench time bound stands in for the wait states that
the interface does not give: a held transfer that ends later than a second
handshake could have ended fails. The bound assertions check that no
transfer issues more than one engine access, that ``held_issued`` implies
``held_access``, and that an issue without ``apb_psel`` comes only from the
waiting state.

Beats at a stop
~~~~~~~~~~~~~~~

``test=framing`` ends with stop commands aimed at one malformed beat in a
stream of vectors, either a lone second beat or a first beat that replaces a
held one. The beat is placed twelve or thirteen beats after a mark in the
stream, so the bench knows the edge at which it is offered. The first stop
measures the time from a stop command's setup edge to its stop edge, and
each later one is set up so that its stop edge falls on the malformed beat
or one ``clk_half`` edge before it. The phase of ``pclk`` against the engine
clocks moves the stop edge by up to one ``clk_half`` cycle, so each stop is
classed afterwards by the edge that took the beat and the stop edge dated
from ``seq_ready``. Each stop is followed by reads of ``STATUS``,
``VEC_COUNT``, ``UNDERRUN_VEC``, ``CMP_DELAY`` and ``LOG_COUNT``, and by a
clear command.

==============================  ============================================
Malformed beat taken            Expected
==============================  ============================================
at the stop edge                framing flag set, beat dropped
at the edge after the stop      framing flag clear, beat dropped
edge
==============================  ============================================

The sweep ends when each case has been met twice, after at most 16 stops,
and the run fails when either case is never met. ``test=fail_limit`` makes
the same two cases at a limit stop, where the edges are fixed (see
Fail-limit stop).

Engine accesses in scan mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``scan_mode`` at 1 the reset synchronizers are bypassed, and the APB
port works on ``scan_clk``. ``test=apb_reset`` ends with these checks:

- ``TBL_ADDR`` written and read without wait states.
- A ``TBL_ADDR`` read set up while ``presetn`` is low waits while it is low
  and is served at the first ``scan_clk`` edge after it rises, which is five
  wait states with the bench's timing, and reads 0.
- A ``CMP_DELAY`` write of 3 is served, one of 12 ends with
  ``apb_pslverr``, and the register then reads 3.
- A table read returns the entry that the model holds.

The interface leaves the number of wait states of engine accesses in scan
mode open, so the bench only bounds it (below 40). Nothing runs after scan
mode, since both resets would be needed first.

Partition ports
~~~~~~~~~~~~~~~

In the top, ``tbl_rdata`` is read once per table read at a fixed phase after
it loads, ``fail_valid`` is masked by the top's own result valid, and the
distribution bank holds ``vec_*`` for the whole vector period. Faults that
show only outside those cycles cannot reach the top's ports. The copy
``part`` is reset and clocked briefly at the start of every run, so that its
clock and reset look like those of the partitions in the top.
``test=table_access`` then drives it directly and checks the following.

- 256 table writes and 24 reads, with ``tbl_req`` held one to three cycles
  after ``tbl_ack``, and ``tbl_rdata`` compared in every cycle of the ack.
- 48 vector periods with idle periods among them, with ``vec_valid``,
  ``vec_first``, ``vec_ts`` and ``vec_char`` random in every cycle but the
  capture edge.
- The slot 0 drive event of every pin, nine cycles after the bank load
  (E+13 in the Santiam-WCE design plan, Pipeline).
- ``fail_valid`` in each cycle of the four-cycle window 24 cycles after the
  bank load (E+28), equal to the vector's ``vec_valid``, with ``fail_mask``
  and ``conflict`` at 0.

Assertions
----------

Three assertions on internal signals are bound into the RTL from
``tb/wce_assert.sv``. Each checker sets a flag at the first clock edge that
finds its reset asserted and judges only after it, so a random or unknown
start is never judged before the reset has acted.

=====================  ===============  ============================================
Assertion              Bound into       Holds at every clock edge after reset
=====================  ===============  ============================================
vec_phase              ``wce_clkgen``   ``vec_phase`` equals the inverted divider
                                        state ``{~vec_q, ~half_q}`` while the
                                        engine is out of reset and ``scan_mode``
                                        is 0
cmp_delay              ``wce_pg_seq``   ``cmp_delay`` is 2 to 9 while ``rst_n`` is
                                        high
table access           ``wce_pg_seq``   a table access starts only with
                                        ``read_stage`` 0 and no captured vector
=====================  ===============  ============================================

Neither sign-off build of the bench lists this file. The netlists keep none
of the names it reads, and the sign-off bench must not reach inside the
design. ``tb/run_assertions.sh`` compiles the bench with it on the RTL and
runs every run of ``design.json`` (the partition's bench has the same files
and runs, so one pass serves both levels). A run passes when the bench
passes and the checkers print ``assertions: PASS`` with a non-zero count of
phase and delay checks.

Each assertion was seen to fail once on a bad input. Each case under
``tests/cases/`` holds a patch for a copy of ``rtl/`` (made in
``build/assertions``), the run and the lines its log must hold.
``tb/run_assertions.sh`` with no argument runs all of them after the clean
runs, and ``tb/run_assertions.sh tests/cases/assert_cmp_delay`` runs one.

=========================  ====================================  =====================
Case                       Change to the RTL                     Run
=========================  ====================================  =====================
``assert_vec_phase``       the divide-by-4 register toggles      ``test=presetn_setup``
                           while the divide-by-2 register is
                           high
``assert_cmp_delay``       ``CMP_DELAY`` writes accepted up to   ``test=config``
                           15
``assert_table_access``    table accesses accepted in any run    ``test=table_access``
                           state
=========================  ====================================  =====================

Without the reset flag, the vec_phase and cmp_delay checkers fire before the
first reset in a four-state simulation of ``test=presetn_setup``, where
``rst_n`` is high for four cycles before the bench pulses it. With the flag
they pass from the same start. ``test=presetn_setup`` runs the presetn part
of ``test=apb_reset`` alone. The bench still takes it, though
``design.json`` no longer lists it.

Both levels
-----------

Sign-off's bench check builds the bench with the RTL in Verilator and runs
every run. Its gate-level check runs the same bench on the synthesized and
the final netlists, from three random starts and from all ones. The bench
judges no output before the engine has entered reset once, and the
assertions are not compiled there.

Mutation results
----------------

Sign-off's mutant check draws 30 mutants over all modules and 20 more in
control logic, in each level's RTL as Yosys reads it, and counts a mutant as
caught when a run of the bench fails or hangs. The partition's draw is
simulated in every copy of ``wce_pgroup`` in the bench, ``part`` included.
The top's draw mutates the whole top, partitions included, and ``part`` then
stays as written, so only the top's ports see those mutants.

The figures below come from run r19-pre, sign-off's checks on the RTL of
revision 1.1 with the bench of commit e172eb6, each with ``-j 4`` on four
cores and its own ``--out`` folder under ``build/``:

==========================  ===================================================
Folder                      Checks
==========================  ===================================================
``so_bench_f``              top, ``--only lock,design,bench``
``so_cov_mut_f``            top, ``--only coverage,mutants``
``so_mut_f2``               top, ``--only mutants``, repeated
``so_mut_seed2_f``          top, ``--only mutants --seed 2`` (a probe draw)
``so_pg_bench_f``           partition, ``--only bench``
``so_pg_bench_f2``          partition, ``--only bench``, repeated on a quieter
                            machine
``so_pg_cov_mut_f``         partition, ``--only coverage,mutants``
==========================  ===================================================

Release 1.0 is given beside them, with the bench of commit 13d6afc on the
release RTL, and the earlier 1.1 figures, with the bench of commit c6d1a6a.

=========  =======  ===========  ============  ============
Level      Draw     Release 1.0  1.1, c6d1a6a  1.1, r19-pre
=========  =======  ===========  ============  ============
partition  all      30 of 30     30 of 30      30 of 30
partition  control  20 of 20     20 of 20      20 of 20
top        all      30 of 30     30 of 30      30 of 30
top        control  18 of 20     18 of 20      17 of 20
=========  =======  ===========  ============  ============

The whole sign-off runs of r19, on the first layouts of 1.1, gave the
same figures in both levels' bench, coverage and mutant checks, and gate
simulation passed every run, ``test=fail_limit`` among them, on the
synthesized and the final netlists of both levels from three random starts
and from all ones. The top's draw at 1.1 is the release draw, with the same
two survivors (98 and 104, below). With the bench of c6d1a6a, sign-off proved the control
mutant ``u_collect.sample_new`` never reset (96) equivalent and drew a caught
one in its place. In both top runs of r19-pre it tried another proof on the
same RTL, which ended at its time limit, so 96 stayed a survivor and the
control count is one lower. The bench catches every mutant of the draw that
it caught before. Sign-off set aside 13 of the top's draw over all modules
and 6 of the partition's by its rule for RAM pins and scan mode, drawing
others in their place. The draw puts no mutant on the new registers
(``FAIL_LIMIT``, ``FAIL_VECTORS``, the fail-limit flag or the limit stop).
Sign-off names ``test=fail_limit`` as the failing run for 30 of the 47
mutants caught at the top.

Mutant 96 changes no output. In the RTL, every use of
``u_collect.sample_new`` is ANDed with ``sample_valid``, which the engine
reset clears, and ``sample_new`` is loaded from ``sample_due``, which the
reset also clears, at the first ``clk_half`` edge after the reset ends.
Until that edge the kept value meets ``sample_valid`` at 0, so no counter,
record or failing-vector pulse can see it. This analysis reads the RTL and
is not a proof; sign-off's own proof ended at its time limit in r19-pre
and r19. In run r21, on the released layouts of 1.1, sign-off proved 96
equivalent and drew a caught mutant in its place: the top's control count
there is 18 of 20, as at release 1.0, with the survivors 98 and 104, and
every other figure of the bench, coverage and mutant checks is as above;
gate simulation passed every run on both levels.

Mutants of the fail-limit logic
-------------------------------

Because the draw puts no mutant on the new logic, six mutants of it are
kept as cases in ``tests/cases/mutant_*``. Each is a patch to a copy of the
RTL and is run with ``test=fail_limit`` by ``tb/run_assertions.sh``, which
passes a case only when its run fails. ``make assertions`` and CI's
assertion step run them, and the bench catches all six:

===============================  ==============================================
Case                             Change to the RTL
===============================  ==============================================
``mutant_limit_late``            the limit compared with the count before the
                                 vector, one failing vector late
``mutant_flag_kept``             the fail-limit flag never cleared by an arm
                                 or a clear
``mutant_stop_draining``         the limit stop raised while draining
``mutant_limit_write_running``   ``FAIL_LIMIT`` written while running
``mutant_count_kept_at_arm``     ``FAIL_VECTORS`` kept at an arm
``mutant_status_bit``            ``STATUS`` bit 8 tied low
===============================  ==============================================

A mutant of the saturation at 65535 is not among them, because no run
reaches that count.

The same runs give these figures.

======================================  ==============  ==============
Figure                                  Partition       Top
======================================  ==============  ==============
lines covered                           175 of 175      673 of 675
branches covered                        53 of 53        307 of 308
time of the twelve runs on the RTL      35.5 s          33.5 s
``cycles_per_vector``                   4.00            4.00
``vector_latency_cycles``               19              19
``latency_spread_cycles``               0               0
======================================  ==============  ==============

Against release 1.0 (645 of 647 lines and 288 of 289 branches), the top has
28 more lines and 19 more branches as sign-off counts them, and every one
of them is reached. The two lines and one branch not reached are, as in
release 1.0, the APB side's step out of a queued engine access when the
engine reset arrives first (the branch ``if (!engine_ready)`` of
``rtl/wce_apb.v``). The run times are the sums of the twelve runs' wall
times in sign-off's bench check run alone. They depend on the load of the
shared machine: the partition's first bench check of r19-pre, at a busy
time, summed to 49.4 s and sign-off noted it over 40 s, and the repeat took
35.5 s. The bench of c6d1a6a took 30.9 s at the top and 37.9 s at the
partition. The checks added since lengthen the twelve runs' simulated time
from 5.120 ms to 5.142 ms. ``test=fail_limit`` takes about 1 s of the
total.

Survivors
~~~~~~~~~

These four mutants survived the bench of commit 5972a95. Two are caught now.
The other two can be seen at no port of the top under the clocking and the
access rules of the interface, and stay listed with the reason.

``u_pg0.u_seq.tbl_rdata[47]`` inverted (top, ``rtl/wce_pg_seq.v``)
   The register's output bit is inverted for every reader, its own hold path
   included, so after a table read loads it the bit is wrong for one cycle
   and then toggles in every cycle. In functional mode the engine side raises
   ``tbl_req`` on a ``clk_half`` edge, and takes ``tbl_rdata`` a fixed even
   number of ``clk_fast`` cycles after the partition loads it, where the bit
   is right again. The table read that ``test=apb_reset`` now makes in scan
   mode, where every clock is ``scan_clk``, has the engine side take
   ``tbl_rdata`` in the first cycle after the load, and fails on this
   mutant. ``part`` compares ``tbl_rdata`` in every cycle of a held
   ``tbl_ack``, and fails on the same fault put into a copy of the RTL.

``u_pg3.g_table[0].u_table.ram_ren`` stuck at 1 (top, ``rtl/wce_table.v``)
   Equivalent at every port. The read enable only matters while the RAM is
   selected, and it is already high for every read, so the mutant adds a read
   enable to table writes alone. The RAM then drives the written word on
   ``A_DOUT`` (write-through), and the word reaches ``read_data`` and the held
   words of that RAM's pins. Nothing reads them before they are replaced.
   ``tbl_rdata`` loads only on a table read, which reads the RAM again
   first. The pins' entry registers load only at E+12, and by then the four
   reads of the vector have replaced all four words. Table writes are refused
   unless every partition is idle, so a write never meets a vector's reads.
   Sign-off sets aside reads that no output uses, but not a read enable that
   is high during a write, so this mutant stays a survivor.

``u_pg2.u_seq`` capture of ``vec_ts`` in every cycle (top, ``rtl/wce_pg_seq.v``)
   The mutant holds the capture enable of ``cap_ts`` at 1, so the timing set
   is taken at every edge instead of the capture edge alone. At the top the
   distribution bank holds ``vec_ts`` from its load at E+4 to its next load
   at E+8, and the last table address that uses ``cap_ts`` is registered at
   E+9, from the value taken at E+8, which is still the bank's old one. The
   read addresses are therefore unchanged, and no port of the top can see the
   mutant. ``part`` changes ``vec_ts`` in every cycle but the capture edge,
   and fails on the same fault put into a copy of the RTL.

``u_gather.valid_delay[1]`` stuck at 1 (partition, ``rtl/wce_fail_gather.v``)
   ``fail_valid`` then rises in every vector period, taken or idle. At the
   top the collector takes a result only while its own result valid, which
   follows the vector through a matched delay, is high, and ``fail_valid``
   only masks ``fail_mask`` and ``conflict`` in those cycles, where it is 1
   anyway. ``part`` compares ``fail_valid`` with each period's ``vec_valid``
   in every cycle of the result window, and ``test=table_access`` now catches
   the mutant.

Survivors of a second draw
~~~~~~~~~~~~~~~~~~~~~~~~~~

A second draw at the top (``--only mutants --seed 2``), a probe beside the
sign-off draw, left three survivors with the bench of c6d1a6a and the same
three in run r19-pre. No test at the top's ports has been found to see
them. The bench is written from the interface, and the RTL was
not read for these analyses, so each rests on what the design plan and the
sign-off report name, and on probes. In the probes, each mutant was built
as sign-off builds it, and the ports of the top were traced in every
``clk_fast`` and ``pclk`` cycle and compared with the unmutated design under
the same stimulus. The traces were equal in every case, for these stimuli:

- the twelve runs of ``design.json`` at commit e172eb6,
- 400 random steps of APB traffic at each of four seeds: table writes and
  reads to every partition, refused and accepted, compare-delay and
  ``FAIL_LIMIT`` writes, counter and register reads, every ``CTRL`` value,
  short patterns, ``presetn`` at offsets of zero to six ``pclk`` edges into
  a table access and at the setup edge, and ``rst_n`` during an engine
  access,
- ``rst_n`` at 40 offsets from a taken vector in continuous traffic, with
  failing vectors in flight and a pattern after each reset.

``u_collect.sample_valid`` stuck at 1 (top, ``rtl/wce_collect.v``)
   The collector's valid for the result of each vector period, which follows
   the vector register's take through the matched delay at the top
   (Santiam-WCE design plan, Pipeline). The partitions mark the same periods
   with ``fail_valid``. The partition mutant that holds ``fail_valid`` high in
   every period (``u_gather.valid_delay[1]`` stuck at 1, above) is not seen
   at the top either, so the collector takes a result only while both are
   high, and each valid covers a fault in the other. Both come from the same
   take of the vector register, through delays that the same engine reset
   clears and the same clocks advance, so no input at the ports makes one
   high without the other. ``part`` checks ``fail_valid`` against each
   period's ``vec_valid``, which is the half of the pair that the ports of a
   partition show.

``u_apb.table_start`` stuck at 1 (top, ``rtl/wce_apb.v``)
   The line that sign-off names, which the case ``assert_table_access``
   quotes, sets ``table_start`` for a new request of a table kind while
   table access is allowed. That case, which allows table access in every
   state, is caught, so the refusal of a table access does not rest on
   ``table_start`` alone. Sign-off's proof, which cuts the partitions out,
   finds a change at their table request pins in the first cycle, so the
   mutant acts on what the engine side presents to the partitions. A port
   could show that only if a partition took a request other than the one
   under way, or took one during a run. The request cannot change while the
   engine serves it, because a new engine access waits for the reply, after
   ``presetn`` too, and in every probe the traces were equal, runs and table
   contents included.

``u_pg1.u_seq.entry_valid`` never reset (top, ``rtl/wce_pg_seq.v``)
   A register of partition 1's sequencer that keeps its value into an engine
   reset instead of clearing. The engine reset holds the partition's other
   registers for at least 16 cycles, and every ``pe_*`` output takes its
   reset value at the edge that enters reset. If the register is reloaded
   from registers that the reset clears, its kept value lasts one cycle and
   reaches only registers that are themselves held in reset. The ``rst_n``
   sweep above met every stage of the partition's pipeline with a vector in
   it and showed no change at the ports after any reset.

Sign-off's proofs of the first and the last did not end within their time
limit. These analyses are not proofs. A proof at the top's ports, with the
partitions and RAMs in place, would settle them.

Clock gates of release 2.0
--------------------------

The bench is locked from release 2.0 on: ``tb/`` equals the copy that
sign-off's ``lock`` check holds (``tb/wce_tb.sv`` left the lock in release
2.1, see Reset faults of release 2.1), and every bench run of release 1.2.1
stays in design.json and passes on the gated RTL. The checks of the new logic
stand outside ``tb/`` and are run by ``make signoff``:

=====================================  =================================================
Check                                  What it shows
=====================================  =================================================
``make gate-checks``                   assertions bound into every partition
                                       (``tests/gate/wce_gate_check.sv``) over every
                                       bench run: while ``core_enable`` is low every
                                       core register is idle, the read pipeline is
                                       empty and no fire output is high, the core
                                       clock does not rise and ``pe_clk`` runs; the
                                       gate is open through every table access, every
                                       captured vector and ``window_clear``. Each run
                                       gives its stopped cycles, closings and
                                       openings, and a run in which the core never
                                       stops fails
``make lockstep``                      release 1.2.1's RTL, taken from its commit with
                                       its modules renamed, beside release 2.0's under
                                       every bench run, every output port of the two
                                       tops compared whenever it changes
``make pg-lockstep``                   the same for the partition alone, under its own
                                       stimulus: runs with gaps of 0 to 20 idle vector
                                       periods, windows open across a gap, every
                                       compare delay, ``cmp_delay`` written while
                                       stopped, table accesses while stopped and in the
                                       first cycle after reset, and resets at random
                                       times, the gate closed among them
``make xcheck``                        the four-state simulation: every clock gate's
                                       enable, latch and gated clock known once reset
                                       has acted, the partition's from the first low
                                       phase of ``clk`` in reset
``make scan-shift-pg``,                shift through every chain of the routed
``make scan-shift-top``                netlists, the gated flip-flops included
``make gate-enables``                  each of the partition's 34 gate enables driven
                                       by a register through buffers and inverters only
=====================================  =================================================

Mutants of the gates were made as cases in ``tests/cases``. The first three
are the ones that the locked bench must catch, and ``make assertions`` runs
them with the others:

==============================  ==========================================  ================================
Case                            Change                                      Caught by
==============================  ==========================================  ================================
``mutant_gate_early``           the fail gather's term dropped from the     the locked bench (six of the
                                enable, so the gate closes with the last    twelve runs), the gate checks,
                                fail record still in the gather             both lockstep checks
``mutant_gate_access``          the table access terms dropped, so an       the locked bench (every run)
                                access is made with the gate closed
``mutant_gate_open_late``       the capture term dropped, so the gate       the locked bench (every run)
                                opens a cycle late
``scan_gate_closed``            the core gate's test enable tied low in     the scan shift simulation
                                the placed netlist
``xcheck_gate_no_reset``        ``core_enable`` without its reset           the four-state simulation
``weak_gate_pins_busy``         the pins' terms dropped from the enable     survives the locked bench;
                                                                            the gate checks and
                                                                            ``make pg-lockstep``
``weak_gate_reset_closed``      ``core_enable`` resets to 0                 survives the locked bench;
                                                                            the gate checks
==============================  ==========================================  ================================

The two ``weak_`` cases are weaknesses of the locked bench. With the pins'
terms dropped, the gate can close with the last strobe's result still in a
result line; only a compare delay lowered while stopped reads it again,
which no bench run does. With ``core_enable`` reset to 0 the RAM enables
stay unknown until the first vector or access, which no port shows in a
two-state bench. Both stand in the pending list.

Reset faults of release 2.1
---------------------------

From release 2.1 on ``tb/wce_tb.sv`` is outside the lock, so that it can
take the tests of the two reset faults of release 2.0's top (Santiam-WCE
design review, rows Q1 and Q2). The other files of ``tb/`` stay locked, and
every earlier run and check of the bench stays as it was. Sign-off allows
at most twelve runs, so both tests run inside ``test=engine_reset``, after
its earlier checks; each can also be run alone by its own test argument.

=========================  ================================================  ==================
Test                       Checks                                            On release 2.0's
                                                                             RTL (d52eeec)
=========================  ================================================  ==================
``engine_reset_reply``     the fall of ``rst_n`` swept over 24 ``clk_fast``  20 errors
                           edges from each of three ``pclk`` phases, across
                           a ``CMP_DELAY`` read (value 7) and a table read
                           (low word ``0xA5A51234``, ``TBL_DATA`` cleared
                           first). A read without ``apb_pslverr`` must end
                           by the third ``pclk`` edge after the fall with
                           the value from before the reset; a refused one
                           returns 0 and leaves ``TBL_DATA0`` and
                           ``TBL_DATA1``. Each kind of read must be both
                           served after the fall and refused in the sweep
``engine_reset_clocks``    ``rst_n`` aimed at each of the four ``clk_fast``  4 errors
                           edges of a ``clk_vec`` period, with the engine
                           stopped and armed; no rising edge of
                           ``seq_clk`` from the edge where the engine
                           enters reset until the first edge after it,
                           which must be a rising one, and ``seq_ready``
                           low after the reset
=========================  ================================================  ==================

On release 2.0's RTL the first test finds reads of 0 without
``apb_pslverr`` for falls 62 to 85 ns after the setup edge, and table reads
that load zeros for falls 125 to 145 ns after it; the second finds
``seq_clk`` rising at the entry edge. On release 2.1's RTL both pass: 24
``CMP_DELAY`` and 24 table reads are served after the fall with the value
from before it, and 24 and 48 are refused.

``make lockstep`` compares release 2.1's top with release 1.2.1's RTL at
every port. Release 1.2.1's ``seq_clk`` rises once more at the entry edge,
so a difference on ``seq_clk`` is accepted only where release 2.1's is low
and the engine is in reset (counted as ``held_low``), and the lockstep runs
``test=engine_reset`` with ``+no_cut_reads``, since release 1.2.1 answers
the cut reads as release 2.0 did.

Scan and files of release 2.2
-----------------------------

Release 2.2 changes no logic: it puts the engine reset synchronizer's two
root stages on chain 19 and moves ``wce_reset_sync`` into a file of its own
(Santiam-WCE design review, rows T1 and T2). These checks show it; ``make
signoff`` runs each.

=================================  ======================================================
Check                              What it shows
=================================  ======================================================
``make rtl-unchanged``             the synthesized top proved equal to release 2.1's RTL,
                                   taken from its commit; its self-test gives release
                                   2.0's RTL and must see the proof fail
``make check-floorplan-pg``,       every register a scan flop on a chain, spares aside;
``make check-floorplan-top``       on run r44's top (release 2.1) the check fails with
                                   2 registers that are not scan flops and 2 on no chain
``make scan-shift-top``            a pattern through all 20 chains of the routed
                                   netlists, chain 19 at 709 shift cycles for its 710
                                   flops, since its last flop takes the falling edge
``make scan-lengths-selftest``     the shift cycles of a known order, and orders without
                                   an edge or with another edge refused (also in CI)
``make placed-cells``              a register without scan is unclassified and fails
=================================  ======================================================

Open items
----------

- The engine reset synchronizer's second stage takes its first stage's bit
  half a cycle later in shift, so a scan load gives both the same value and
  no pattern can set them apart. The shift simulation counts chain 19 at
  709 cycles for it; no ATPG has been run on the block, so what this costs
  in fault coverage is not known.
- The bench's rule for engine accesses cut by ``rst_n`` in the earlier
  runs, ``apb_pslverr`` for any access that ends from the second ``pclk``
  edge after the fall, is stricter than the interface, which serves an
  access that ends by the third with the reply from before the
  reset. It is left as it is, since every earlier check stays, and a random
  run that met that window would report a false error (design review, row
  Q3).

- ``FAIL_VECTORS`` stopping at 65535 is not tested: it takes 65,535
  failing vectors, over 262,000 cycles, far beyond the run time of the
  bench. The most failing vectors in one run is 512, so ``FAIL_VECTORS``
  bits 10 to 15 never rise, and no limit above 3 is ever reached (larger
  values are only written and read back).
- The edges at which ``STATUS`` shows a drain's start and end rest on the
  bench's reading of the run state's timing, one ``clk_half`` cycle later
  than a flag's (see Reference model). The interface gives the flag timing
  and a step per ``clk_half`` cycle, but not the run state's own timing. A
  probe beside run r19-pre read ``STATUS`` back to back around twelve limit
  stops at three ``pclk`` phases and found the fail-limit flag shown from
  exactly the stated edge and the run state one ``clk_half`` cycle later. A
  drain's start is judged only by the reads that fall after the edge that
  shows it, and no read is placed at that edge.
- The flag timing of ``STATUS`` is checked only in that probe. No run reads
  a flag at the edge from which it must be shown.
- A stop that cannot be dated (``seq_ready`` already low) is accepted with
  either outcome, and its drain ends when ``STATUS`` first shows stopped,
  without a timing check.
- The partition's ports state no rule against a table access while a vector
  is in the read pipeline. The top never makes one, and the analysis of the
  ``ram_ren`` survivor rests on that.
- ``make assertions`` runs every run with the assertions bound, and
  ``make signoff`` calls it. CI runs the random run and the three cases.
  Beside run r19-pre, with the bench of e172eb6, all twelve runs pass with
  the assertions bound, and the three cases are rejected as expected.
- The three survivors of the second draw (above) are analysed, not proved.
  The probe draw of r19-pre (``--seed 2``) caught 28 of 30 over all
  modules and 19 of 20 in control logic, one more than with the bench of
  c6d1a6a: bit 8 of a fail counter's increment stuck at 0 is now caught by
  ``test=fail_limit``. Sign-off proved two others of the draw over all
  modules equivalent and drew others in their place.
- Mutant 96 of the top's control draw, proved equivalent in the run of the
  earlier 1.1 figures, was left undecided in r19-pre (see Mutation results).
- Sign-off's gate-level check passed on both levels' final netlists in the
  release sign-off (run r15): 24 of 24 items at each level. It has not been
  run with ``test=fail_limit`` or on a netlist of the 1.1 RTL.
