r16 Fail-limit bench on the release 1.0 RTL
===========================================

Revision 1.1 of the interface adds the fail-limit stop. The bench of commit
1ed4fa5 models it and adds the run ``test=fail_limit``, in place of
``test=presetn_setup``, which now runs inside ``test=apb_reset``. It was run
on the release 1.0 RTL, which has no ``FAIL_LIMIT`` or ``FAIL_VECTORS``, to
see the new run fail there and the other eleven still pass.

``signoff run signoff/wce_top.toml --only lock,design,bench -j 4`` at commit
1ed4fa5, on cores 0 to 3::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   FAIL  bench        16 of 17 items passed, 102 s
           fail run/test=fail_limit: BENCH FAIL: 40 errors, stopping at the limit (test=fail_limit),
           after: ERROR t=31484000 cycle 4198: engine read of 0x0018: apb_pslverr, expected success
   figures: bench_traffic_start_ns=3.2818e+05 bench_cycles_per_vector=4 bench_traffic_end_ns=3.8904e+05
            bench_vector_latency_cycles=19 bench_latency_spread_cycles=0

The first lines of the failing run::

   ERROR t=31484000 cycle 4198: engine read of 0x0018: apb_pslverr, expected success
   ERROR t=31544000 cycle 4206: engine read of 0x001c: apb_pslverr, expected success
   ERROR t=31604000 cycle 4214: FAIL_LIMIT write of 0x0000ffff in state 0: apb_pslverr, expected success
   ERROR t=54199000 cycle 7227: limit with the log full: the model reached no fail limit within 640 cycles
   ERROR t=64844000 cycle 8646: fail_limit: mid-pattern model took 60 vectors with 11 failing, expected 24 and 8

Both addresses are unmapped in release 1.0, so every access to them ends
with ``apb_pslverr``. A refused write leaves the model's limit at 0, and the
run stops at its error limit in the third scenario. The same build was run
again by hand from the ``.cmd`` file beside the log, with
``+error_limit=100000`` added, to see every scenario. Every scenario failed,
each on the refused registers and most also on the run that followed:

==========================================  ======  =========================================
Scenario                                    Errors  Beyond the refused registers
==========================================  ======  =========================================
register values and refused writes          21      none
limit off, log filled                       1       none
limit with the log full                     4       no limit reached, no drain to check
mid-pattern, limit 3                        4       60 vectors taken where 24 are expected
limit of 1, stall among E+1 to E+8          411     no stop, the run never ends after the
                                                    bench stops sending; STATUS stays running
last vector at and before the count edge    2 each  none
stop latency and 22 stop sweep steps        2 or 3  the steps with the stop after the count
                                                    edge fit no outcome
presetn, then rst_n                         15      nothing to keep or clear
==========================================  ======  =========================================

Because the limit could not be set, none of the limit's cycle checks (the
count edge, the stop, ``seq_ready`` at the next ``clk_half`` edge, E+18)
acted on this RTL, and the sweep counted 12 stops before the count edge and
none at or after it. Those checks wait for the 1.1 RTL.

The stop commands in the sweep did exercise the new dating of a stop
command. At commit 954dd16, which took a stop at the edge where
``seq_ready`` falls, the steps whose stop landed on a ``clk_vec`` edge gave
about 150 errors each, all ``pe_*`` events of a vector that the model took
and the RTL dropped. With the stop taken one ``clk_half`` edge earlier, as
the interface takes a limit stop, those steps gave only the refused-register
errors:

========================================  ===========  ===========
Stop sweep step on a ``clk_vec`` edge     954dd16      1ed4fa5
========================================  ===========  ===========
offset 0, vector 10                       147 errors   2 errors
offset 2, vector 11                       151 errors   3 errors
========================================  ===========  ===========

The eleven other runs passed, with the workload figures unchanged
(latency 19, spread 0, 4.00 cycles a vector). Sign-off gave 29.5 s for the
twelve runs, but the fail-limit run ended early at its error limit, so this
is not the time on the 1.1 RTL. Coverage, mutants and gate-level runs were
not run.
