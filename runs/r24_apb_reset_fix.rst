r24 APB reset bench on the presetn fix
======================================

Commit f59378a on branch apbfix changes ``rtl/wce_apb.v`` alone, so that an
engine access cut by ``presetn`` is served once (interface revision 1.2).
It keeps two flags through the APB reset, ``held_access`` and
``held_issued``, which ``apb_psel`` low or the end of the transfer clears.
The fix was applied uncommitted to the bench of commit dbf3fb4 with
``git diff e688fb7 apbfix -- rtl | git apply`` and taken off again after
the runs, on cores 0 to 3::

   taskset -c 0-3 bash tb/run_assertions.sh
   signoff run signoff/wce_top.toml --only design,bench,coverage,mutants -j 4 --out build/signoff/fix_bench

Every run of ``design.json`` passed but ``test=apb_reset``, and every
assertion and mutant case was rejected as expected, seven new mutant
cases on the fix among them. In ``test=apb_reset`` the bound checkers passed
(3,742 transfers, none with a second engine access), and so did all 29
transfers held through the reset, the accesses refused while a run was on,
the access that waited for an earlier handshake and the engine reset under
a cut. The bench failed on two cases::

   ERROR t=275664000 cycle 36755: engine read of 0x0008: apb_pslverr, expected success
   ERROR t=275664000 cycle 36755: table write dropped in the shortest reset: the next transfer gave
         pslverr 1 data 0x00000000, expected CMP_DELAY 5
   ERROR t=279024000 cycle 37203: engine read of 0x0008: apb_pslverr, expected success
   ERROR t=279024000 cycle 37203: table read dropped: the next transfer gave pslverr 1 data
         0x00000000, expected CMP_DELAY 9
   BENCH FAIL: 4 errors (test=apb_reset)

Sign-off failed the same run, and coverage and mutants could not start::

   FAIL  bench        16 of 17 items passed, 385 s
   ERROR coverage     1 of 2 items passed, 386 s
           error run: run test=apb_reset of wce_tb does not pass: BENCH FAIL: 4 errors (test=apb_reset)
   ERROR mutants      0 of 1 items passed, 402 s
           error run: with no mutant on, run test=apb_reset of wce_tb does not pass on the RTL as Yosys reads it
   figures: bench_traffic_start_ns=3.2818e+05 bench_cycles_per_vector=4 bench_traffic_end_ns=3.8904e+05
            bench_vector_latency_cycles=19 bench_latency_spread_cycles=0

The failing case
----------------

A table write is cut at its setup edge by the shortest ``presetn`` (4
edges), the bench drops ``apb_psel`` in the reset and begins a
``CMP_DELAY`` read there. The table write's handshake takes 9 edges, so it
is still under way when the reset ends. ``tb/wce_apb_trace.sv`` printed the
slave at each ``pclk`` edge (values as the edge samples them)::

   tools/sim.sh build/trace/drop.log wce_tb MODELS RTL tb/wce_model.sv tb/wce_tb.sv tb/wce_apb_trace.sv \
       +test=apb_reset +trace_from=275480 +trace_to=275700

======  ==========  =============================================================
Edge    Time (ns)   Slave
======  ==========  =============================================================
E0      275503.3    ``presetn`` falls and ``apb_psel`` rises 2 ns after
E1      275523.3    setup edge of the table write: issued (``issue`` 1)
E2      275543.3    access edge: ``held_access`` and ``held_issued`` set, the
                    handshake under way (``request_free`` 0); the reset enters
E3      275563.3    in reset, ``apb_psel`` high
E4      275583.3    ``apb_psel`` low: both flags cleared, the transfer has ended;
                    ``presetn`` rises 2 ns after
E5      275603.3    ``apb_psel`` high for the read, begun in the reset;
                    ``apb_state`` is held idle, so ``start_engine`` is 1 and
                    sets ``held_access``
E6      275623.3    in reset: ``resume`` 1, ``held_issued`` 0, nothing issued
E7      275643.3    first edge out of reset: ``resume`` with ``held_issued`` 0
                    takes the read to the reply state with ``apb_pslverr``
E8      275663.3    the read ends with ``apb_pslverr``, never issued
E9      275683.3    the table write's handshake ends (``request_free`` 1)
======  ==========  =============================================================

The interface has a transfer begun while the APB side is in reset wait and
be served when the reset ends, and after ``apb_psel`` was low in the reset
the next transfer is decoded as a new one, which waits for the handshake
under way. The read should thus be issued at E9 and return ``CMP_DELAY``.
The fix instead counts the edges in reset at which the read is selected as
its decode, because ``start`` does not look at the reset, and ends the read
as an access that only waited. The table read case fails the same way.
Where the earlier handshake has ended before the new transfer is seen in
the reset (a ``CMP_DELAY`` write dropped after 3 edges, a table write
dropped after 12 of 14), the fix issues the new access while the APB side
is still in reset and serves it correctly. The bench is left as it is; the
RTL was not changed here.

Mutant cases
------------

Each case is one change to the fixed ``rtl/wce_apb.v``, run with
``+test=apb_reset``, and passes only with its listed lines in the log:

===============================  ==========================================  ==========================================
Case                             Change                                      Caught by
===============================  ==========================================  ==========================================
mutant_held_access_dropped       ``held_access`` not kept while the          single-service assertion; the access
                                 transfer is open                            waiting for a handshake succeeds
mutant_held_issued_lost          ``held_issued`` stuck at 0                  held table read refused; arm refused
                                                                             after ``seq_ready`` rose
mutant_held_issued_engine_reset  ``held_issued`` kept through the engine     write under an engine reset succeeds
                                 reset
mutant_resume_issues             ``issue`` no longer blocked by ``resume``   single-service assertion; transfer ends a
                                                                             handshake late
mutant_resume_branch             resume branch of the next state inverted    held ``CMP_DELAY`` read returns 0; write
                                                                             while running succeeds
mutant_transfer_open_respond     ``transfer_open`` without the end of the    read after back-to-back ``CMP_DELAY``
                                 transfer                                    writes returns a stale 0
mutant_held_pslverr              new ``apb_pslverr`` branch gives 0          waiting access and access under an engine
                                                                             reset succeed
mutant_transfer_open_psel        ``transfer_open`` without ``apb_psel``      the transfer after a dropped one takes
                                                                             its reply; dropped table read loads
                                                                             ``TBL_DATA``
mutant_held_issued_open          ``held_issued`` kept after the transfer     as above, and the waiting access
                                 ends                                        succeeds
===============================  ==========================================  ==========================================

The last two were added after this run and were rejected in a run of their
own on the same RTL. One more change was tried and not caught: ``resume``
taken from ``start`` in place of ``start_engine``. The two differ only when
a transfer that is not an engine access starts while ``held_access`` is
set, and ``held_access`` is set only by an engine access and cleared when
that transfer ends or ``apb_psel`` falls. A master that keeps
``apb_paddr`` and ``apb_pwrite`` steady while ``apb_psel`` is high, as the
APB protocol requires, cannot reach that state, so no case was added.

The patches apply to the fixed RTL only, so on the release 1.1 RTL
``tb/run_assertions.sh`` reports each of them as a patch that does not
apply. Sign-off's mutant figures (release 1.1: 30/30 all, 18/20 control)
could not be made on the fix, because its mutants check needs every run
to pass with no mutant on. Coverage was not measured for the same reason.

``test=apb_reset`` simulates 373 us on the fix against 396 us for the
bench before commit 63f318d; with both binaries run side by side on one
core each, it took 2.3 s against 2.4 s, and the twelve runs 33.6 s against
32.3 s.
