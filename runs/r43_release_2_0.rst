r43 Release 2.0 sign-off
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
404aa96 with an empty build folder and a copy of the lock beside it
(39 minutes). It rebuilt release 1.2.1 from its commit (``make
release-1.2.1``, run r39's target), laid out both levels of release 2.0,
ran sign-off on each and then the project's scripts on the same layouts,
and wrote the levels' figures to ``runs/signoff.csv``.

::

  release-1.2.1: PASS
  SIGNOFF PASS wce_pgroup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS wce_top: 31 passed; not applicable: rebuilt, faults, record
  clock-skew: PASS (slow skew clk_fast 0.428, clk_half 0.425, clk_vec 0.505, insertion 4.138, pair skew 0.355; ...)
  power load: PASS, 32.3427 mW without the RAMs, within the limit of 40 mW
  signoff: every level and script passed

Earlier runs
------------

Three earlier runs of the same command stopped on faults that the next
commit mended.

Run r40, at commit 7321120, passed sign-off at both levels (the partition
with 29 checks, the top with 31), but the project's skew check failed::

  clk_fast   all       14176   3.445   4.273   0.829     4.151
  clk_fast   memory       16   3.445   3.911   0.466     3.789
  clock-skew: FAIL (slow clk_fast skew 0.829 ns over 0.6; ...)

The sixteen table RAM clock pins arrived 0.2 to 0.55 ns before the
partition's registers. The clock plan hangs each RAM clock pin on a leaf of
its own at the branch level whose arrival lies nearest the registers' mean,
but the spare flip-flops, whose clock pins are tied, have no arrival, so the
mean was infinite (``leaf level +inf ns from the mean`` in the stage log)
and every RAM took the first branch within reach. With the spares left out
of the mean, the RAM leaves stand within 0.024 ns of it at the tree stage.

Run r41, at commit f351275, stopped at the partition's sign-off, whose
``electrical`` check found ``scan_en`` driving three scan enables with no
port buffer (``port_buffers``). The port buffering leaves out a port that
case analysis holds, and r40 had passed only because a hold buffer happened
to stand there; the partition now gives ``scan_en`` a port buffer by hand,
as the top does. The rebuilt top then failed its own ECO check on one pin:
a tie net that the new tie grouping had laid 3 mm long slowed a divider
register's reset to 1.06 ns, and the net, held as a tie net, was left
unrepaired. Tie groups now stay within 100 um of their first pin.

Run r42, at commit 40c6b0e, was stopped in its layout when the same layouts
in the build area showed one top ``pclk`` leaf buffer without a load: all
its registers had been far from each other and each had taken a leaf of its
own. Such a leaf now keeps its last register and moves beside it.

=========================================  ===========  ===========
Figure, slow corner                        r40          r43
=========================================  ===========  ===========
``clk_fast`` skew over the block           0.829 ns     0.428 ns
table RAM clock pins, earliest to latest   3.445 to     3.926 to 4.125 ns
                                           3.911 ns
insertion from the ``clk_fast`` pin        4.151 ns     4.138 ns
=========================================  ===========  ===========

Figures
-------

========================================  ====================  ====================
Figure                                    ``wce_pgroup``        ``wce_top``
========================================  ====================  ====================
power, sustained window                   59.6 mW               250.4 mW (block)
power, table-load window                  6.1 mW                32.3 mW (block)
static drop, sustained                    1.25%                 0.52%
setup slack, worst mode and corner        +0.945 ns             +0.495 ns
hold slack, worst mode and corner         +0.052 ns             +0.090 ns
utilization                               53.1% routed,         n/a
                                          51.2% placed
placed cells                              15,458 each           21,748
spares, each with its tie                 936                   1,074
========================================  ====================  ====================

Over the block, ``make flat-timing`` gave +0.514 ns of setup and +0.128 ns of
hold over the six clock-pair directions, and ``make clock-skew`` the figures
above with ``clk_half`` 0.425 ns and ``clk_vec`` 0.505 ns. Sign-off's
``frozen`` held the top's outline, ports, pins and pin order to release
1.2.1's top, and its goals held ``power_mw`` to 259 mW and the vector latency
to 19 cycles. ``make check-views`` passed on the hand-off views of this
build, and the power breakdown beside release 1.2.1's is
``runs/r43_power_compare.rst``.
