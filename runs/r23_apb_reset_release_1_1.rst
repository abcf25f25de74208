r23 APB reset bench on the release 1.1 RTL
==========================================

Revision 1.2 of the interface states that an engine access cut by
``presetn`` is served once. A transfer still selected when the APB reset
ends takes the reply of its one access, or ends with ``apb_pslverr`` when
its access only waited for an earlier handshake or the engine was reset
after the issue. The bench of commit f6ba974 checks this in
``test=apb_reset`` for every engine access kind, with ``presetn`` falling
in the cycle that raises ``apb_psel`` and in a later wait state, and the
bound checkers count the engine accesses of each transfer. It was run on
the release 1.1 RTL, which the erratum of releases 1.0 and 1.1 describes
as serving such an access again, to see the run fail there and the other
eleven still pass.

Both runs were made at commit f6ba974 on cores 0 to 3::

   taskset -c 0-3 bash tb/run_assertions.sh "+test=apb_reset"
   signoff run signoff/wce_top.toml --only design,bench -j 4 --out build/signoff/r23_bench

Sign-off gave::

   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        16 of 17 items passed, 120 s
           fail run/test=apb_reset: BENCH FAIL: 40 errors, stopping at the limit (test=apb_reset),
           after: ERROR t=244184000 cycle 32558: table write cut in a wait state: ended 10 pclk
           edges after the reset, where a TBL_CMD write 1 of its own takes 9, so it was served again
   figures: bench_traffic_start_ns=3.2818e+05 bench_cycles_per_vector=4 bench_traffic_end_ns=3.8904e+05
            bench_vector_latency_cycles=19 bench_latency_spread_cycles=0

The first lines of the failing run::

   ERROR t=244184000 cycle 32558: table write cut in a wait state: ended 10 pclk edges after the reset,
         where a TBL_CMD write 1 of its own takes 9, so it was served again
   ERROR t=245164000 cycle 32689: table write cut in a wait state: entry 0x000 is 0x000000000000000,
         expected 0x302011070500355
   ERROR t=246164000 cycle 32822: table read of 0xb33: expected 0x6805d0cb3d445d5, got 0x302011070500355
   ERROR t=246584000 cycle 32878: arm in state 0: apb_pslverr, expected success
   ERROR t=246584000 cycle 32878: arm refused with apb_pslverr, but seq_ready rose
   ERROR t=247884000 cycle 33051: stop in state 1: apb_pslverr, expected success

The simulator run with the bound checkers failed the same way, and its
checker line reads ``assertions: FAIL (22 failed; ...)``, one for each cut
transfer that issued more than one access before the bench's error limit. The same build was run again by
hand with ``+error_limit=100000`` (``tb/run_assertions.sh "+test=apb_reset
+error_limit=100000"``) to see every case: 67 bench errors and 39
transfers that issued more than one engine access.

Checks that fail
----------------

==========================================  ===================================================
Case                                        Failing checks and cause
==========================================  ===================================================
``apb_psel`` held, every access kind, at    the transfer ends a whole handshake or more after
the setup edge and in a wait state          the reset, because the access is issued again
table write held                            entry 0 is written with 0 by the access issued
                                            again with ``TBL_ADDR`` and ``TBL_DATA`` at reset
table read held                             ``TBL_DATA0`` and ``TBL_DATA1`` hold entry 0, not
                                            the entry at the old ``TBL_ADDR``
arm and stop held                           ``apb_pslverr``: the access issued again is refused
                                            because the engine is armed or draining
``VEC_COUNT`` read held while running       the count returned is from after the reset (59
                                            where 50 to 54 is allowed)
table write, arm, clear, ``CMP_DELAY`` and  success and the write done: refused at the first
``FAIL_LIMIT`` write set up while running   access, they are accepted when issued again after
                                            the run has ended, inside a 24-edge reset; the
                                            arm leaves the engine armed and the clear empties
                                            the log
table write dropped late in a 14-edge       entry 0 written with 0 while ``apb_psel`` was still
reset                                       high
access waiting for an earlier handshake     success and the write done, where ``apb_pslverr``
                                            and no effect are expected
engine reset under the cut                  success and ``CMP_DELAY`` 9 after ``rst_n``, where
                                            ``apb_pslverr`` and 4 are expected; entry 0 written
                                            with 0 by the table write
==========================================  ===================================================

The clear held through the reset fails only on the end of the transfer,
because a second clear of a stopped engine leaves the same state. After a
mismatch of entry 0, ``CMP_DELAY`` or ``FAIL_LIMIT`` the bench sets the
value again, so each case is judged on its own. The log cleared by the arm
and clear cases set up while running remains wrong for the cases after
them, and their ``LOG_COUNT`` errors follow from that.

What passed: the design check, the eleven other runs with the workload
figures unchanged (latency 19, spread 0, 4.00 cycles a vector), the
APB-side register reads and writes and the ``CTRL`` and ``TBL_CMD`` reads
at the setup edge, the log read decoded again after the reset, and the
table write, ``CMP_DELAY`` write and table read dropped in a 4- or 5-edge
reset, on which release 1.1 gave no error.

Services in release 1.1
-----------------------

The bound checker counts the engine accesses that each transfer issues.
From the run with the error limit raised, by ``presetn`` length in
``pclk`` edges:

========================================  ========  ===========================
Cut transfer, ``apb_psel`` held           presetn   Engine accesses issued
========================================  ========  ===========================
table write or read, at the setup edge    4         2
register access and ``CTRL`` write at     4         3 (clear and one
the setup edge                                      ``FAIL_COUNT`` read 2)
table write 1 edge after the setup edge   4         2
table read 2 edges after the setup edge   4         3
register access and ``CTRL`` write in a   4         3 (clear 2)
wait state
access waiting for an earlier handshake   4         2
stop, falling 1 edge after the setup      9         4
edge
table write at the setup edge             11        3
engine reset under the cut                24        4 and 5
accesses set up while running             24        4 to 7
========================================  ========  ===========================

A register access takes 6 ``pclk`` edges from setup to completion and a
table access 9 (the shortest spans of uncut accesses in this run), so with
the shortest reset a register access is issued once more while the reset
still holds. The erratum's statement that the shortest reset serves the
access twice is therefore true of table accesses only.

Not run here: coverage, mutants and the gate-level runs. The run time of
``test=apb_reset`` on this RTL is not the one of a passing run, because it
stops at its error limit (586 us simulated, against 396 us for the bench
before commit 63f318d on the same RTL).
