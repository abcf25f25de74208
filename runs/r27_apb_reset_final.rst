r27 APB reset bench on the final presetn fix
============================================

Commit b949cdd gives ``rtl/wce_apb.v`` the final form of the presetn fix,
with less changed logic than 30fad4b for the metal-only ECO, and
interface revision 1.2 was brought into line with it in commit d22a2b1.
Two terms changed:

- ``issue`` no longer needs ``rst_apb_n`` or ``apb_psel``. An access of a
  transfer begun while the APB side is in reset is issued as soon as the
  engine is out of reset and the handshake is free, in the reset or after
  it, and the transfer ends after the reset with that access's reply.
- ``held_access`` is set in the reset only at the edge that issues the
  access, ``(start_engine & (rst_apb_n | issue)) | (held_access &
  transfer_open)``.

A waiting access that the master drops as ``presetn`` takes hold is now
issued if the earlier handshake ends at that edge, with ``apb_psel`` low.
It is served once and its reply dropped, because ``held_issued`` is cleared
at every edge that samples ``apb_psel`` low, so the next transfer, raised
in the same reset, is served with its own reply.

The review of the first version of the fix (run r24) found three faults,
which the cases below still cover:

- K1: an engine access begun while the APB side is in reset was refused
  instead of served.
- K2: a transfer waiting for an earlier handshake, dropped by the master at
  the edge where ``presetn`` takes hold, was issued, and the next transfer,
  begun one edge later in the same reset, took its reply and ended OKAY
  without being done.
- K3: the interface did not state that an access cut at its setup edge
  while an earlier handshake is under way at the access edge ends with
  ``apb_pslverr`` and no effect.

Bench changes
-------------

On b949cdd the bench of r27's first record (commit c15fca5) failed
``test=apb_reset`` on two counts. The bound assertion that an access is
issued only with ``apb_psel`` high failed three times, and the K2 sweep
expected the dropped ``CMP_DELAY`` write never to be written at 6 edges
(phases 0 and 1), where it is now written at its access edge. The three
assertion failures are the K2 points at which the dropped write is issued
at its access edge::

   ERROR: tb/wce_assert.sv:137: assertion issue with apb_psel: issued with apb_psel 0
   ERROR ... CMP_DELAY write dropped behind a clear, 6 edges after the clear at phase 0: CMP_DELAY reads 6, expected 8, never written

Commit 1ea3ff5 changes the bench as the revised interface reads:

- K2 judges the dropped write by the clear's handshake at the access edge
  instead of the setup edge. It must be done where the handshake is sure
  to be free there, never done where it is sure to be under way, and the
  sweep must meet both (14 done and 7 not). The ``FAIL_LIMIT`` write set up
  in the reset must end OKAY and be written at every point.
- The write begun in both resets now has ``presetn`` low for 32 edges
  instead of 20, so that ``rst_n`` rises early enough for its handshake to
  end in the APB reset. It must end sooner after ``presetn`` rises than a
  write of its own could (``span_min`` of an uncut ``CMP_DELAY`` write).
  This is the one check of the new statement that the access is issued
  during the reset. If the reset is too short to tell, the case fails.
- The assertion ``issue |-> apb_psel`` is replaced by one that lets an
  issue without ``apb_psel`` come only from the waiting state
  (``APB_QUEUE``). ``held_issued |-> held_access`` is kept.

In b949cdd the new assertion holds by the form of ``engine_pending``,
because ``start`` needs ``apb_psel``. It guards that structure and no term
of the held logic. The case ``assert_issue_idle`` (``start`` without
``apb_psel``, ``test=config``) shows it failing, 108 times.

Runs
----

The runs were made on cores 0 to 3, sign-off's at commit 903e30c and the
assertions again at 34f9068, which has the same bench and cases::

   taskset -c 0-3 bash tb/run_assertions.sh
   taskset -c 0-3 signoff run signoff/wce_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/final_bench
   taskset -c 0-3 signoff run signoff/wce_pgroup.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/final_bench_pgroup

Every run of ``design.json`` passed with the bound checkers, and every
assertion and mutant case was rejected as expected, in 2 min 16 s. In
``test=apb_reset`` the checkers counted 726 issue and 5,525 held checks.
Sign-off gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  coverage     3 of 3 items passed, 317 s
   PASS  bench        17 of 17 items passed, 325 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1007 s
           note: all: set aside by rule, without proof, and redrawn: 13. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 96 (control): rtl/wce_collect.v:39: u_collect.sample_new is never reset
           note: survivor 98 (control): rtl/wce_table.v:31: u_pg3.g_table[0].u_table.ram_ren stuck at 1
           note: survivor 104 (control): rtl/wce_pg_seq.v:67: u_pg2.u_seq.vec_take stuck at 1 ...
   figures: bench_traffic_start_ns=3.2818e+05 bench_cycles_per_vector=4 bench_traffic_end_ns=3.8904e+05
            bench_vector_latency_cycles=19 bench_latency_spread_cycles=0
   SIGNOFF PARTIAL wce_top (not signed off): 5 passed; not run: gatesim, size, equiv, ...

The sign-off run took 16 min 49 s. The partition's configuration, which
tests ``wce_pgroup`` through the top's bench, passed the same checks in
9 min 59 s:

=================================  =====================
Figure                             ``wce_pgroup``
=================================  =====================
bench                              15 of 15
runs' wall time (s)                50
lines                              175 of 175
branches                           53 of 53
mutants caught, all                30 of 30
mutants caught, control            20 of 20
=================================  =====================

Results
-------

=================================  =====================  =====================  =====================
Figure                             release 1.1            r27 at 30fad4b         r27 at b949cdd
=================================  =====================  =====================  =====================
bench runs                         17 of 17               17 of 17               17 of 17
twelve runs' wall time (s)         33.5                   49                     49
lines                              673 of 675             682 of 682             682 of 682
branches                           307 of 308             313 of 313             313 of 313
mutants caught, all                30 of 30               30 of 30               30 of 30
mutants caught, control            18 of 20               17 of 20               17 of 20
control survivors                  98, 104 (96 proved)    96, 98, 104            96, 98, 104
``cycles_per_vector``              4.00                   4.00                   4.00
``vector_latency_cycles``          19                     19                     19
``latency_spread_cycles``          0                      0                      0
=================================  =====================  =====================  =====================

The 1.1 coverage counts and run time are those of the Santiam-WCE
verification reference (Mutation results), and the 1.1 mutant counts are
run r21's. The column for 30fad4b is the sign-off run at commit c15fca5.
The line and branch that no run reached at 1.0 and 1.1 are the queued
access's step to ``apb_pslverr`` when the engine reset arrives first, which
the table write waiting behind a clear at ``rst_n`` reaches.

``test=apb_reset`` simulates 403 us, against 404 us at c15fca5, and took
3.9 s in sign-off's bench, whose run times depend on the load of the
machine and on the coverage build that runs beside them. The twelve runs
took 49 s in all, as at c15fca5, so the over-40 s note stands. The runs were
not timed again one after another on one core.

Cases of the review findings
----------------------------

Each case is in ``test=apb_reset`` and is judged from the interface, with
the clear's uncut handshake (8 to 9 ``pclk`` edges from its setup edge to
its end) telling when the clear is sure to be under way or over. The RTL of
30fad4b was run once with this bench, as ``git diff b949cdd 30fad4b --
rtl/wce_apb.v`` applied through ``tb/run_assertions.sh``. That case is not
committed.

=====  ========================================  ============================  ================================
Case   Sequence                                  b949cdd                       30fad4b
=====  ========================================  ============================  ================================
K1     both resets fall together; a              issued in the APB reset and   issued after the reset, ends 9
       ``CMP_DELAY`` write is set up 4 edges     served; ends before a write   edges after ``presetn`` rises
       later and held; ``rst_n`` rises well      of its own could              (fails the new check)
       before ``presetn``
K1     a clear is issued, ``presetn`` falls      served after the reset        served after the reset
       after its setup edge, ``apb_psel`` is
       low for two edges; a ``CMP_DELAY`` write
       is set up in the reset behind the clear
K2     a clear is dropped in a 2-edge reset; a   the dropped write is done at  done only if issued at its setup
       ``CMP_DELAY`` write is set up 4 to 10     its setup or access edge (14  edge (11 of 21); at 7 edges
       edges after it with ``presetn`` falling   of 21, from 6 edges at        (phase 2) it is not done, where
       in its setup cycle, and dropped at the    phases 0 and 1), never at 4   the handshake is free at its
       next edge; a ``FAIL_LIMIT`` write is set  and 5 edges or at 6 (phase    access edge
       up one edge later, in the reset           2); the ``FAIL_LIMIT`` write
                                                 is served at every point
K3     as K2, but the ``CMP_DELAY`` write is     refused at 4 and 5 edges and  the same outcomes
       held through a 4-edge reset               at 6 (phase 2), served once
                                                 at 6 (phases 0 and 1) to 10
=====  ========================================  ============================  ================================

K2 and K3 place the clear's setup edge at each of the three phases that
``pclk`` edges take against ``clk_half`` (three ``pclk`` periods are four
``clk_half`` periods), at each distance, so each sweeps both the phase and
the reset's start. Each point is judged on its own: the outcome for a busy
handshake where the clear is sure to be under way at the access edge, the
one for a free handshake where it is sure to be over, either in between.
K3 must meet both outcomes (14 served and 7 refused), and so must K2 (14
done and 7 not). The single-service assertion checks that no transfer is
served twice.

Two further cases stand from r27's first record. An arm set up in the APB
reset must be served once, because an arm issued again after the reset is
refused while ``seq_ready`` is high. A table write waiting behind a dropped
clear when ``rst_n`` takes hold must end with ``apb_pslverr`` and leave
entry 0 alone.

Mutant cases
------------

Commit 903e30c rewrites the eight held-transfer cases that no longer
applied, with the same intent, and removes ``mutant_issue_apb_reset`` and
``mutant_issue_psel``, whose terms b949cdd no longer has. Four cases were
added:

==============================  ==========================================  ==========================================
Case                            Change                                      Caught by
==============================  ==========================================  ==========================================
mutant_held_access_apb_reset    ``rst_apb_n`` dropped from ``rst_apb_n |    held-issued and single-service
                                issue``                                     assertions; the waiting table write ends
                                                                            OKAY; K3 points served again
mutant_held_access_issue        ``issue`` dropped from ``rst_apb_n |        held-issued and single-service
                                issue``                                     assertions; the arm set up in the reset
                                                                            is refused with ``seq_ready`` high
mutant_issue_after_reset        ``rst_apb_n`` put back into ``issue``       the write begun in both resets ends 9
                                                                            edges after the reset (this case alone)
mutant_held_issued_unmasked     ``held_issued`` set by ``issue`` outside    held-issued assertion (15 times) only
                                its clear
==============================  ==========================================  ==========================================

``mutant_held_access_reset`` now drops the whole ``rst_apb_n | issue``
term, so a transfer begun in the reset counts as held before it is issued.
It is refused in the K1 cases and the dropped-transfer cases of r24, and
the ``FAIL_LIMIT`` writes of K2 end with ``apb_pslverr``. The other seven
rewritten cases catch their mutants with the lines they list.

``mutant_held_issued_unmasked`` is the change that r27's first record
tried and could not catch. With ``issue`` free of ``apb_psel``, a dropped
write issued at its access edge leaves ``held_issued`` set without
``held_access``, which the assertion sees, but the bench's outcomes do not
change. The sequence that would show it at the ports has not been built: a
transfer raised after such a drop, in a reset that ends before the
handshake is free, then waiting and cut by a second ``presetn`` with
``apb_psel`` held high, would take the dropped write's reply and end OKAY
without being done. This is listed as a weakness of the bench.

Sign-off's mutants
------------------

No mutant of the draw lies in the changed logic. The four mutants of
``rtl/wce_apb.v`` in the draw were caught (two of them by a hang). The
survivors 98 and 104 are those of releases 1.0 and 1.1, and the
verification reference (Survivors) shows that neither changes a port of
the top. Mutant 96 (``u_collect.sample_new`` never reset) changes no output
either, as the same section gives: every use of ``sample_new`` is ANDed
with ``sample_valid``, which the engine reset clears, and ``sample_new`` is
reloaded from the cleared ``sample_due`` at the first ``clk_half`` edge
after the reset. Sign-off proved it equivalent in r21, but its proof ended
at the time limit with an empty log here, as in r19 and in both runs of
r27's first record. The control count therefore stays one lower than 1.1's
(17 of 20 against 18 of 20). This is open: the analysis reads the RTL and
is not a proof, and no port-visible case exists for it.

Not run
-------

Gate simulation (sign-off's ``gatesim``) was not run, and the over-40 s
note on the runs' time stands for both configurations.
