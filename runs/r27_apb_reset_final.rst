r27 APB reset bench on the final presetn fix
============================================

Commit 5b00f6d gives ``rtl/wce_apb.v`` the final form of the presetn fix
(interface revision 1.2, commit cffd04a). Nothing is decoded or issued
while the APB side is in reset (``rst_apb_n`` low), an access is issued
only at an edge that samples ``apb_psel`` high, and ``held_issued`` is
cleared with its own issue term. The review of the change found three
faults in the first version of the fix, which run r24 ran:

- K1: an engine access begun while the APB side is in reset was refused
  instead of served.
- K2: a transfer waiting for an earlier handshake, dropped by the master at
  the edge where ``presetn`` takes hold, was issued anyway, and the next
  transfer, begun one edge later in the same reset, took its reply and ended
  OKAY without being done.
- K3: the interface did not state that an access cut at its setup edge
  while an earlier handshake is under way at the access edge ends with
  ``apb_pslverr`` and no effect.

The bench was extended in commits 84a3af5, 081457b and 16703f1, and the
mutant cases were rewritten in b22bf67. Both runs were made at commit
16703f1 on cores 0 to 3::

   taskset -c 0-3 bash tb/run_assertions.sh
   signoff run signoff/wce_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/final_bench

Every run of ``design.json`` passed with the bound checkers, and every
assertion and mutant case was rejected as expected. Sign-off gave::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  coverage     3 of 3 items passed, 523 s
   PASS  bench        17 of 17 items passed, 528 s
           note: the runs took 49 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 1138 s
           note: survivor 96 (control): rtl/wce_collect.v:39: u_collect.sample_new is never reset
           note: survivor 98 (control): rtl/wce_table.v:31: u_pg3.g_table[0].u_table.ram_ren stuck at 1
           note: survivor 104 (control): rtl/wce_pg_seq.v:67: u_pg2.u_seq.vec_take stuck at 1 ...
   figures: bench_traffic_start_ns=3.2818e+05 bench_cycles_per_vector=4 bench_traffic_end_ns=3.8904e+05
            bench_vector_latency_cycles=19 bench_latency_spread_cycles=0

Results
-------

=================================  ========================  ========================
Figure                             release 1.1               r27
=================================  ========================  ========================
bench runs                         17 of 17                  17 of 17
twelve runs' wall time (s)         33.5                      49
lines                              673 of 675                682 of 682
branches                           307 of 308                313 of 313
mutants caught, all                30 of 30                  30 of 30
mutants caught, control            18 of 20                  17 of 20
control survivors                  98, 104 (96 proved)       96, 98, 104
``cycles_per_vector``              4.00                      4.00
``vector_latency_cycles``          19                        19
``latency_spread_cycles``          0                         0
=================================  ========================  ========================

The 1.1 coverage counts and run time are those of the Santiam-WCE
verification reference (Mutation results), and the 1.1 mutant counts are
run r21's. The line and branch that no run reached at 1.0 and 1.1 are the
queued access's step to ``apb_pslverr`` when the engine reset arrives
first; the table write that waits behind a clear at ``rst_n`` now reaches
them.

The run times depend on the load of the shared machine, and sign-off sums
the runs' wall times while its coverage build runs beside them. A first
sign-off run at commit b22bf67, without the last case, noted 46 s. Run one
after another on one core, the twelve runs of that build took 42.1 s.
There ``test=apb_reset`` simulates 404 us against 374 us for the bench of
cffd04a, and took 3.52 s against 3.11 s, the best of five runs of each
binary on one core. The new cases thus
cost about 0.4 s, and the sum was over 40 s on this machine before them.

Cases of the review findings
----------------------------

Each case is in ``test=apb_reset`` and is judged from the interface, with
the clear's uncut handshake (8 to 9 ``pclk`` edges from its setup edge to
its end) telling when the clear is sure to be under way or over. The first
version of the fix was run once with the same bench, as the final RTL with
``git diff 5b00f6d 21ac044 -- rtl/wce_apb.v`` applied, through
``tb/run_assertions.sh``. That case is not committed.

=====  ========================================  ============================  ================================
Case   Sequence                                  Final RTL                     First version of the fix
=====  ========================================  ============================  ================================
K1     both resets fall together; a              served after ``presetn``      ``apb_pslverr``
       ``CMP_DELAY`` write is set up 4 edges
       later and held; ``rst_n`` rises first
K1     a clear is issued, ``presetn`` falls      served after the reset        ``apb_pslverr``
       after its setup edge, ``apb_psel`` is
       low for two edges; a ``CMP_DELAY`` write
       is set up in the reset behind the clear
K2     a clear is dropped in a 2-edge reset; a   the dropped write is never    at 6 edges (phases 0 and 1) the
       ``CMP_DELAY`` write is set up 4 to 10     done unless issued at its     dropped write is done and the
       edges after it with ``presetn`` falling   setup edge; the               ``FAIL_LIMIT`` write ends OKAY
       in its setup cycle, and dropped at the    ``FAIL_LIMIT`` write is       undone, at 7 edges (phase 2) the
       next edge; a ``FAIL_LIMIT`` write is set  served                        latter alone; at 15 of the other
       up one edge later, in the reset                                         18 points the ``FAIL_LIMIT``
                                                                               write ends with ``apb_pslverr``
                                                                               (as K1)
K3     as K2, but the ``CMP_DELAY`` write is     refused at 4 and 5 edges and  the same outcomes
       held through a 4-edge reset               at 6 (phase 2), served once
                                                 at 6 (phases 0 and 1) to 10
=====  ========================================  ============================  ================================

K2 and K3 place the clear's setup edge at each of the three phases that
``pclk`` edges take against ``clk_half`` (three ``pclk`` periods are four
``clk_half`` periods), at each distance, so each sweeps both the phase and
the reset's start. K3 is judged per point: ``apb_pslverr`` and no effect
where the clear is sure to be under way at the access edge, served where it
is sure to be over, either in between, and never served twice. The sweep
must meet both outcomes (14 served and 7 refused). K3 changes no RTL, so
the first version gives the same outcomes. The dropped-transfer cases of
r24 also fail on the first version, as they did there.

Two further cases came from the mutant cases below. An arm set up in the
APB reset must be served once, after the reset, because an arm issued
during the reset and again at its end is refused the second time while
``seq_ready`` is high. A table write waiting behind a dropped clear when
``rst_n`` takes hold must end with ``apb_pslverr`` and leave entry 0 alone.

Two assertions were added to the bound checker: ``issue`` only with
``apb_psel`` high, and ``held_issued`` only with ``held_access``. Both
hold in every run, and they are counted in its verdict line (723 issue and
5,494 held checks in ``test=apb_reset``).

Mutant cases
------------

The seven cases whose patches no longer applied were rewritten against the
final RTL with the same intent, and three were added:

=============================  ========================================  ==========================================
Case                           Change                                    Caught by
=============================  ========================================  ==========================================
mutant_issue_apb_reset         ``rst_apb_n`` dropped from ``issue``      single-service assertion; the arm set up
                                                                         in the reset is refused with ``seq_ready``
                                                                         high
mutant_issue_psel              ``apb_psel`` dropped from ``issue``       issue assertion; the dropped
                                                                         ``CMP_DELAY`` write is done at 6 edges
mutant_held_access_reset       ``rst_apb_n`` dropped from the set term   K1 cases and the r24 dropped cases
                               of ``held_access``                        refused
=============================  ========================================  ==========================================

``mutant_held_issued_open`` is now caught by the held-issued assertion and
by the K3 points that must be refused, where r24's ``TBL_DATA0`` line no
longer shows. The other eight cases of r24 catch their mutants with their
listed lines.

One change was tried and not caught: ``held_issued`` set by ``issue``
outside the clear (``issue | (held_issued & transfer_open & engine_ready)``,
the first version's form). ``issue`` already needs ``apb_psel``,
``engine_ready`` and the idle or queue state, so at every edge where it is
1, ``transfer_open`` and ``engine_ready`` are 1 too, and the two forms set
``held_issued`` alike. No case was added for it.

Sign-off's mutants
------------------

No mutant of the draw lies in the changed logic. The four mutants of
``rtl/wce_apb.v`` in the draw were caught (two of them by a hang). The
survivors 98 and 104 are those of releases 1.0 and 1.1, and the verification
reference (Survivors) shows that neither changes a port of the top. Mutant
96 (``u_collect.sample_new`` never reset) changes no output either, as the
same section gives: every use of ``sample_new`` is ANDed with
``sample_valid``, which the engine reset clears, and ``sample_new`` is
reloaded from the cleared ``sample_due`` at the first ``clk_half`` edge
after the reset. Sign-off proved it equivalent in r21, but here, as in r19,
its proof ended at its time limit with an empty log, in the first run at
b22bf67 and again at 16703f1. The control count is therefore one lower than
1.1's (17 of 20 against 18 of 20). This is open: the analysis reads the RTL
and is not a proof, and no port-visible case exists for it.

Not run
-------

The partition's configuration (``signoff/wce_pgroup.toml``) was not run
with these checks, for lack of time, and gate simulation (sign-off's
``gatesim``) was not run. The over-40 s note on the runs' time stands.
