Santiam-WCE verification
========================

The block is verified by one self-checking testbench, ``wce_tb`` in
``tb/wce_tb.sv``, written from the Santiam-WCE interface specification. It
places ``wce_top`` as ``dut`` and drives every input port: the sequencer
beats, the APB bus, both resets, the scan controls and the comparator bits
that the pin electronics return. A reference model in ``tb/wce_model.sv``
predicts every output, and the bench compares the ``pe_*`` outputs in every
``clk_fast`` cycle and every APB result as it completes. The same bench
serves the partition, which it tests where it stands in the top
(``dut.u_pg0`` and its three copies) and as one more copy, ``part``, that
the bench drives at its own ports.

Reference model
---------------

The model is a SystemVerilog class that holds what the specification makes
visible: the table contents, the run state, the pairing of sequencer beats,
the vector counter and underrun record, every pin's window and compare
state, the fail counters and the fail log. The bench calls it at the
``clk_half`` edges that accept a beat, at the ``clk_vec`` edges that take a
vector, and when a strobe's comparator bits are sampled, and schedules each
vector's events in the cycles that the interface's vector timing gives
(slot ``s`` of a vector taken at edge E at edge E+13+s). Its state is cleared
as the specification's reset rules say, at the edge where the engine enters
reset.

Where the specification leaves an outcome open (an engine access that starts
between the two ``rst_n`` rules, a table write cut by ``rst_n`` or
``presetn``), the bench accepts every permitted outcome and updates the model
from what it reads back.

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

=========================  =====================================================
Run                        Checks
=========================  =====================================================
``test=workload``          1,400 and 600 vectors back to back at one vector in
                           four cycles, with second beats captured in both
                           ``clk_vec`` phases. Prints the figures
                           ``cycles_per_vector``, ``vector_latency_cycles`` and
                           ``latency_spread_cycles`` (every pin, both phases),
                           and gives the activity for power.
``test=engine_reset``      ``rst_n`` alone in a running pattern and between the
                           two beats of a vector, an engine access set up in the
                           first ``pclk`` cycle after ``rst_n`` rises, a table
                           write cut by ``rst_n``, table contents kept.
``test=apb_reset``         ``presetn`` alone in a running pattern and in the
                           handshake of a compare-delay write, a table write and
                           a table read at three offsets, then ``presetn``,
                           APB transfers and a table read in scan mode.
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
                           framing flag until ``rst_n``.
``test=config``            ``CMP_DELAY`` limits, unmapped addresses, write-only
                           registers, back-to-back transfers, control
                           commands while stopped, armed, running and
                           draining, arm and clear in one write.
``test=sequencer_hold``    ``seq_ready`` after the last beat, with the next
                           pattern waiting for the next arm.
``test=random +seed=1``    six random patterns with stalls, random compare
                           delays, and ``rst_n`` or ``presetn`` at random points.
``test=presetn_setup``     ``presetn`` falling in the ``pclk`` cycle that raises
                           ``apb_psel``, below.
=========================  =====================================================

Every run also checks ``seq_clk`` and ``pe_clk`` at every edge, ``seq_ready``
against the beats and commands, and ``STATUS`` whenever it is read.

``presetn`` at the setup edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface gives no outcome for ``presetn`` falling at the ``pclk`` edge
that raises ``apb_psel``. The run checks the outcome that its reset rules
imply. ``presetn`` passes two ``pclk`` stages, so the transfer's setup edge
is the first to see it low and the APB side enters reset at the transfer's
access edge.

==============================  ============================================
Transfer                        Expected
==============================  ============================================
``TBL_ADDR`` read               completes at the access edge without a wait
                                state, with the value before the reset, and
                                ``TBL_ADDR`` then reads 0
``TBL_DATA0`` write             completes without a wait state, and
                                ``TBL_DATA0`` then reads 0
table read (``TBL_CMD`` 2)      waits through the reset and is served after
                                it with ``TBL_ADDR`` at its reset value, so
                                ``TBL_DATA`` holds entry 0x000 and not the
                                entry that the cut handshake read
``CMP_DELAY`` write             waits through the reset, completes without
                                ``apb_pslverr``, and the value is written
==============================  ============================================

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
they pass from the same start.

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

The figures below come from sign-off's bench, coverage and mutant checks
(``--only bench,coverage,mutants``) on the unchanged RTL, with the bench of
commit 5972a95 before the change and of commit 13d6afc after it. The draw is
the same in both.

=========  =======  ================  ================
Level      Draw     Before            After
=========  =======  ================  ================
partition  all      29 of 30          30 of 30
partition  control  20 of 20          20 of 20
top        all      29 of 30          30 of 30
top        control  18 of 20          18 of 20
=========  =======  ================  ================

The partition was not run again with the old bench. Its figures before the
change are those of its last sign-off run, in which mutant 4 was the only
survivor. At the top, sign-off proved one control mutant equivalent
(``u_collect.sample_new`` never reset) and set aside 13 of the draw over all
modules by its rule for RAM pins and scan mode, drawing others in their
place.

The same runs give these figures.

======================================  ==============  ==============
Figure                                  Partition       Top
======================================  ==============  ==============
lines covered                           175 of 175      645 of 647
branches covered                        53 of 53        288 of 289
time of the twelve runs on the RTL      39.0 s          37.4 s
``cycles_per_vector``                   4.00            4.00
``vector_latency_cycles``               19              19
``latency_spread_cycles``               0               0
======================================  ==============  ==============

The two lines and one branch not reached are the APB side's step out of a
queued engine access when the engine reset arrives first (``rtl/wce_apb.v``,
state ``APB_QUEUE``).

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

Open items
----------

- The interface gives no outcome for ``presetn`` falling at the edge that
  raises ``apb_psel``, and does not say what becomes of a transfer that is
  in its wait states when the APB side enters reset. ``test=presetn_setup``
  checks the outcome that the reset rules imply, given above.
- The partition's ports state no rule against a table access while a vector
  is in the read pipeline. The top never makes one, and the analysis of the
  ``ram_ren`` survivor rests on that.
- The interface does not describe engine accesses in scan mode. The table
  read in ``test=apb_reset`` expects the same entry as in functional mode.
- ``make assertions`` runs every run with the assertions bound, and
  ``make signoff`` calls it. CI runs the random run and the three cases.
- Sign-off's gate-level check passed on both levels' final netlists in the
  release sign-off (run r15): 24 of 24 items at each level.
