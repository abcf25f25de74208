Runs
====

Each row is a run that decided something; its record is the file of the
same number. Slack is the worst over the level's clocks at the slow corner
(hold: the worse of slow and fast), from the flow's own extraction unless
the row says sign-off.

====  =========================  ===========  =========  ========  =========  ========  =====  ============
Run   What                       Stage        WNS (ns)   TNS (ns)  Hold (ns)  Overflow  DRC    Utilization
====  =========================  ===========  =========  ========  =========  ========  =====  ============
r01   first synthesis, TG 3-5    synthesis    n/a        n/a       n/a        n/a       n/a    n/a
r02   partition, TG 4            placement    -0.04      -0.145    -0.72      n/a       n/a    44.9%
r02   top, TG 4                  placement    +1.15      0         -0.63      n/a       n/a    n/a
r03   partition, TG 5 (a3)       placement    +0.03      0         n/a        n/a       n/a    47.8%
r03   top, TG 5 (a1)             placement    +0.92      0         n/a        n/a       n/a    n/a
r04   partition (b18)            GDS          +0.237     0         +0.063     0         0      50.7%
r05   top (c6)                   GDS          +0.440     0         +0.051     0         0      n/a
r06   partition, sign-off        sign-off     +0.121     0         +0.078     0         0      50.7%
r07   top (c8), sign-off slack   GDS          +0.302     0         +0.086     0         0      n/a
r08   top (c8), sign-off         sign-off     +0.302     0         -1.106     0         0      n/a
r09   partition tree repair      sign-off     -0.499     -0.499    +0.054     0         0      50%
r10   both levels, fee776c       GDS          +1.175     0         +0.084     0         0      50.7%
r11   partition tree             sign-off     +0.853     0         +0.040     0         0      52%
r12   ECO stage, partition       sign-off     +0.296     0         +0.069     0         0      52%
r12   ECO stage, top             sign-off     +0.114     0         +0.087     0         0      n/a
r13   top clocking (b6)          sign-off     +1.030     0         +0.038     0         0      n/a
r14   partition, 549c9b8         sign-off     +0.431     0         +0.048     0         0      52%
r14   top, 549c9b8               sign-off     +0.420     0         +0.091     0         n/a    n/a
r15   partition, release run     sign-off     +0.431     0         +0.048     0         0      51.8%
r15   top, release run           sign-off     +0.420     0         +0.091     0         0      n/a
r16   fail-limit bench, 1.0 RTL  bench        n/a        n/a       n/a        n/a       n/a    n/a
r17   top, 1.1 ECO (0612261)     ECO          +0.433     0         +0.093     0         0      n/a
r17   top, 1.1 ECO (c80ec98)     ECO          +0.509     0         +0.096     0         0      n/a
r18   top DRC, partition read    sign-off     n/a        n/a       n/a        n/a       16384  n/a
r19   partition, first 1.1       sign-off     +0.431     0         +0.048     0         0      51.8%
r19   top, first 1.1 build       sign-off     +0.509     0         +0.093     0         0      n/a
r20   top, ECO with clock guard  ECO          +0.441     0         +0.096     0         0      n/a
r21   partition, release 1.1     sign-off     +0.431     0         +0.048     0         0      51.8%
r21   top, release 1.1           sign-off     +0.441     0         +0.093     0         0      n/a
r22   top DRC, partition read    sign-off     n/a        n/a       n/a        n/a       16384  n/a
r23   APB reset bench, 1.1 RTL   bench        n/a        n/a       n/a        n/a       n/a    n/a
r24   APB reset bench, fix       bench        n/a        n/a       n/a        n/a       n/a    n/a
r25   top congestion, 1.1        analysis     n/a        n/a       n/a        1169      n/a    n/a
r26   top clock leaves, 1.0-1.1  analysis     n/a        n/a       n/a        n/a       n/a    n/a
r27   APB reset bench, final     bench        n/a        n/a       n/a        n/a       n/a    n/a
r28   top, 1.2 metal-only ECO    ECO          -0.220     n/a       +0.096     n/a       0      n/a
r29   top, 1.2 metal-only ECO    sign-off     -0.084     -0.084    +0.093     n/a       n/a    n/a
r30   top, 1.2 spare placement   ECO          +0.445     0         +0.096     n/a       0      n/a
r31   top, release 1.2, cut off  sign-off     +0.444     0         +0.093     n/a       0      n/a
r32   partition, release 1.2     sign-off     +0.431     0         +0.048     0         0      51.8%
r32   top, release 1.2           sign-off     +0.444     0         +0.093     1215      0      n/a
r33   top, 1.2 ECO to Metal3     ECO          n/a        n/a       n/a        n/a       1      n/a
r34   top, 1.2 ECO to Metal4     sign-off     +0.443     0         +0.093     n/a       0      n/a
r35   top spare access, 1.1      analysis     n/a        n/a       n/a        n/a       n/a    n/a
r36   power windows, 1.2         analysis     n/a        n/a       n/a        n/a       n/a    n/a
r37   partition, release 1.2.1   sign-off     +0.431     0         +0.048     0         0      51.8%
r37   top, release 1.2.1         sign-off     +0.444     0         +0.093     1215      0      n/a
r38   partition, power choice    GDS          +0.792     0         +0.074     0         0      52.9%
r39   release 1.2.1 rebuilt      rebuild      n/a        n/a       n/a        n/a       n/a    n/a
r40   partition, first 2.0 run   sign-off     +0.671     0         +0.086     0         0      52.9%
r40   top, first 2.0 run         sign-off     +1.115     0         +0.082     1468      0      n/a
r41   partition, second 2.0 run  sign-off     n/a        n/a       n/a        n/a       n/a    n/a
r42   top, third 2.0 run         layout       n/a        n/a       n/a        n/a       n/a    n/a
r43   partition, release 2.0     sign-off     +0.945     0         +0.052     0         0      53.1%
r43   top, release 2.0           sign-off     +0.495     0         +0.090     1646      0      n/a
r44   partition, release 2.1     sign-off     +0.945     0         +0.052     0         0      53.1%
r44   top, release 2.1           sign-off     +0.088     0         +0.092     1123      0      n/a
r45   partition, release 2.2     sign-off     +0.945     0         +0.052     0         0      53.1%
r45   top, release 2.2           sign-off     +0.496     0         +0.090     1982      0      n/a
====  =========================  ===========  =========  ========  =========  ========  =====  ============

The r02 partition WNS is its ``rst_n`` recovery group; its clk_fast WNS was
+1.30 ns. The r08 hold is shift mode's; functional hold was +0.086 ns. The
r09 change was reverted. r10 is the top's flow figure on a partition equal
to r06's. Hold at placement is before any hold repair. DRC counts are the
router's markers, and KLayout's decks for r06. The top's utilization is not
a target and is not given. r16, r23, r24 and r27 ran the bench alone, and their records give their
results. r17's figures are the flow's, from the ECO's closing check; its
first row's hold is sign-off's. r18's and r22's DRC counts are of markers
inside the kit's table RAMs, which those runs read. r19 is the first build
of release 1.1, superseded by r21; r20's figures are the flow's, from the
closing check of the committed guard setting. The top's cell table of r21
was made again from r21's layout when the spare count was added to it, and
only that section changed. r25 and r26 measure the layouts of r21 (and
release 1.0's top rebuilt there) and change no layout. r25's overflow is
that of a new global route of every net, as the congestion maps take it, and
not of the routed layout. r28's figures are the ECO stage's own check of its
last layout, and r29 is sign-off on that layout; neither is signed off.
r30's row is the ECO stage's own check of its committed setting; its
record gives the experiments before it. r31 ran ``make signoff`` at
commit 0df9041: both levels passed sign-off with the top's figures given,
but the machine stopped during the project's scripts and its build was
lost, so r32 ran it again and is the release run; r31 has no record of
its own, and r32's record describes it. r32's overflow is that
of a new global route of every net of the top, as for r25. r33 and r34
lay release 1.2's spare script again with the changed nets held to Metal3
and to Metal4: r33's DRC count is the router's one marker, and its stage
wrote no layout; r34's figures are sign-off's ``--only slack,electrical``,
which failed on slew at five pins. r34 has no record of its own, and r33's
record describes both. r35 and r36 measure run r32's layouts and change no
layout; r36's power figures are in its record. r37 signs off the same
layouts as r32, and its figures are equal to r32's but for power and the
drop, now judged at full throughput. r38's row is the flow's own figures of
the partition layout that the release flow builds (its layout F), and its
utilization the routed one; its record gives the layouts before it. r39
rebuilds release 1.2.1 from its commit and changes no layout. r40, r41
and r42 were the first runs of ``make signoff`` for release 2.0, each
stopped by a fault that the next commit mended: r40 passed sign-off at both
levels, but its skew check found ``clk_fast`` at 0.829 ns over the block;
r41's partition failed sign-off's ``port_buffers`` at ``scan_en``; r42
was stopped when the same layouts in the build area showed a top clock
leaf left without a load. r43 is the release run, and its record describes
all four. r40's and r43's overflow is that of a new global route of every
net of the top, as for r25. r44 is the release run of release 2.1: its
partition is release 2.0's layout, rebuilt and shown equal to it, and its
top a new layout; the top's overflow is again that of a new global route,
and its WNS the engine reset's recovery. Its record gives the designs
tried before it in a working build, which has no run number. r45 is the release run of release 2.2:
its partition is again release 2.0's layout, and its top a new layout with
every register on a chain; the overflow is that of a new global route. A
first invocation built the layouts and passed sign-off at both levels, but
a project script stopped on the new tie cell; the record run is the second
invocation on the same build, and its record describes both.

``clock_pairs.rst`` is the clock-pair report that ``make flat-timing``
writes in ``build/timing``, copied here by ``make record-clock-pairs``.
