Santiam-WCE release 2.1
=======================

Release 2.1 mends two reset faults of release 2.0's top, and lays out a new
top with release 2.0's partition.

- An engine read under way when ``rst_n`` fell could end without
  ``apb_pslverr`` and with 0 in ``apb_prdata``, and a table read could load
  zeros into ``TBL_DATA0`` and ``TBL_DATA1`` (Santiam-WCE design review,
  row Q1). The engine's held reply now keeps its value through the engine
  reset, so an access that ends by the third ``pclk`` edge after the fall is
  served with the reply from before the reset, and every later one ends
  with ``apb_pslverr``.
- At the ``clk_fast`` edge where the engine entered reset, both divided
  clocks and ``seq_clk`` could rise once more (row Q2). The engine reset
  synchronizer's first two stages now run at the clock root, the second on
  the falling edge, and the dividers' clear takes the second stage, so
  neither divided clock rises at that edge. Entry and release stay two
  ``clk_fast`` edges after ``rst_n``.

The interface specification is at revision 2.1, which states both outcomes
and closes six gaps in its text. The ports, their pins and order, and every
other behaviour at the ports are release 2.0's.

Release 2.1 is signed off. ``make signoff`` from a clean checkout of commit
b00e270 rebuilt release 2.0 from its commit, laid out the partition and
showed it equal to release 2.0's, laid out the new top and gave SIGNOFF
PASS for both levels, and every project script passed (run r44).

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 28 checks passed         r44 (``lock`` run alone
                                                                  after it, 3 of 3 items)
``wce_top``                SIGNOFF PASS, 31 checks passed         r44
project scripts            every script passes                    r44
=========================  =====================================  ===============================

``signoff run --release``, which allows no open sign-off item and holds the
figures to those recorded, then gave SIGNOFF PASS for both levels on the
same layouts at commit 6d8a6ee, release 2.1: the partition with 30 checks
passed, the top with 32 (13 minutes, run after the partition's). ``make
handoff`` at that commit wrote the hand-off manifest of 34 files with the
tree clean, and ``make check-views`` passed on them (largest difference
0.047 ns, tolerance 0.1).

What changed
------------

==================================  ===============================================================
Part                                Change
==================================  ===============================================================
``rtl/wce_apb.v``                   ``reply_data`` and ``reply_error`` without reset; the error
                                    loads at each new request
``rtl/wce_sync.v``,                 ``wce_reset_sync``: three stages, the first two on
``rtl/wce_root_clock.v``            ``wce_root_clock`` (a kit buffer and inverter) at the root
``rtl/wce_rstgen.v``,               the engine reset synchronizer and the dividers' clear from
``rtl/wce_clkgen.v``                its second stage
``constraints/wce_top.func.sdc``    generated clock ``clk_reset`` on the root buffer, in the
                                    uncertainty lists and the ``pclk`` crossing family
``flow/wce_top.cfg.tcl``            the root buffer among the clock root's loads; the two root
                                    stages left out of the chains (``scan_excluded``)
``signoff/wce_top.toml``            ``[frozen]`` against release 2.0's routed top;
                                    ``clk_reset`` and the first stage's timing offset; the
                                    crossings' reasons
``tb/wce_tb.sv``                    ``engine_reset_reply`` and ``engine_reset_clocks`` inside
                                    ``test=engine_reset``
release flow                        ``make release-2.0``, ``make pg-unchanged``, power compared
                                    with run r43
==================================  ===============================================================

Layout
------

The partition is release 2.0's: ``make release-2.0`` rebuilds that release
from its commit, and ``make pg-unchanged`` shows the partition of this
release equal to it, file for file (8 files, run r44). The top is a new
layout from the new RTL. Sign-off's ``frozen`` check holds its outline,
ports, pins and pin order to release 2.0's routed top (4 of 4 items, run
r44), so release 2.1 drops into the chip in release 2.0's place.

=======================================  ==========================  ==========================
Figure (slow corner unless named)        Release 2.1 (r44)           Release 2.0 (r43)
=======================================  ==========================  ==========================
top setup                                +0.088 ns                   +0.495 ns
top hold, worst corner                   +0.092 ns                   +0.090 ns
six clock-pair directions, flat          setup +0.088 ns,            setup +0.514 ns,
                                         hold +0.088 ns              hold +0.128 ns
``clk_fast`` skew over the block         0.367 ns                    0.428 ns
``clk_half``, ``clk_vec`` skew           0.450, 0.271 ns             0.425, 0.505 ns
``clk_fast`` to a divided clock          0.307 ns                    0.355 ns
insertion from the ``clk_fast`` pin      4.133 ns                    4.138 ns
top placed cells                         22,001                      21,748
top spares                               1,038 in 77 islands         1,074 in 79 islands
top chains (planned 702)                 711 each                    711 to 713
=======================================  ==========================  ==========================

The top's setup figure is the engine reset's recovery, from the
synchronizer's third stage to ``u_bank2.vec_ts[2]`` through the reset's
repair-buffer tree; the worst setup path otherwise is +0.183 ns. The margin
is thin, and met.

Power
-----

Power is sign-off's at the typical corner in ``func``. The top's own cells
moved by less than 0.12 mW in every window, and the partition is unchanged
(``runs/r44_power_compare.rst``).

=========================================  ==============  ==============  ===========
Figure                                     Release 2.1     Release 2.0     Limit
=========================================  ==============  ==============  ===========
block, sustained window                    250.4 mW        250.4 mW        259 mW
partition, sustained window                59.6 mW         59.6 mW
block, table-load window, without the      32.2 mW         32.3 mW         40 mW
RAMs' figures
static drop, partition, sustained          1.25%           1.25%           2.0%
static drop, top, sustained                0.52%           0.52%           1.0%
=========================================  ==============  ==============  ===========

Verification
------------

``tb/wce_tb.sv`` left the bench's lock for the two new tests, which run
inside ``test=engine_reset`` because sign-off allows twelve runs; every
earlier run and check stays. Both tests fail on release 2.0's RTL (20 and 4
errors) and pass on this one (Santiam-WCE verification, Reset faults of
release 2.1). The top's sign-off bench, coverage (718 of 718 lines, 336 of
336 branches) and mutants (30 of 30, and 20 of 20 in control logic) passed
in run r44, and so did the project's lockstep with release 1.2.1's RTL (12
runs, 0 differences, with ``seq_clk`` held low at the entry edge where
release 1.2.1's rose), the gate checks, the four-state simulation, the scan
shift through all 20 chains and the assertions.

Open items
----------

=================================================  ==========================================  =====
Item                                               State at release                            Run
=================================================  ==========================================  =====
partition utilization                              53.1% routed against 52%, the spares'       r44
                                                   1.5 points (release 2.0's partition)
pins' terms dropped from the core gate's enable    survives the locked bench; caught by the    r44
                                                   gate checks and ``make pg-lockstep``
``core_enable`` reset to 0                         survives the locked bench; caught by the    r44
                                                   gate checks
top chains                                         711 flops each against the plan's 702;      r44
                                                   a full load stays 886 cycles
bench rule for accesses cut by ``rst_n``           the earlier runs' rule (``apb_pslverr``     r44
                                                   from the second ``pclk`` edge) is
                                                   stricter than revision 2.1; could report
                                                   a false error (design review, row Q3)
top setup margin                                   met with +0.088 ns, on the engine reset's   r44
                                                   recovery; release 2.0 had +0.495 ns
IR drop in scan shift                              not run; the shift estimate, 80.0 mW, is    r44
                                                   below the sustained power
=================================================  ==========================================  =====

The first four items stand in the sign-off pending list. The items of
release 2.0 stand as stated in Santiam-WCE release 2.0, Open items, except
the top's chains, now 711 each.
