Santiam-WCE release 2.2
=======================

Release 2.2 restores full scan at the top and puts each RTL module in a file
of its own. It changes no logic, and lays out a new top with release 2.0's
partition.

- Release 2.1 left the engine reset synchronizer's two root stages out of
  the scan chains (Santiam-WCE design review, row T1). Both are scan flops
  again, at the end of chain 19 after the dividers, the first shifting
  only into its falling-edge second. Every functional register of the
  block is on a chain, and the project's floorplan check and cell tables
  reject any register that is not.
- ``rtl/wce_sync.v`` held two modules (row T2). ``wce_reset_sync`` is in
  ``rtl/wce_reset_sync.v``; both levels synthesize to the netlists of
  release 2.1, and a proof shows the synthesized top equal to release
  2.1's RTL.

The interface specification is at revision 2.2 (row T3). It states the
``rst_n`` outcome of an engine access or a log read by the ``pclk`` edge at
which it ends, for one begun after the fall too, and no longer calls the
engine reset synchronizer two-stage. The RTL is release 2.1's, so nothing
at the ports changed. The ports, their pins and order are release 2.0's.

Release 2.2 is signed off. ``make signoff`` in a clean checkout gave SIGNOFF
PASS for both levels and every project script passed (run r45; its layouts
were built by a first invocation in the same checkout, which stopped on a
project script, as the run record says).

=========================  =====================================  ===============================
Level                      Sign-off verdict                       Run
=========================  =====================================  ===============================
``wce_pgroup``             SIGNOFF PASS, 29 checks passed         r45
``wce_top``                SIGNOFF PASS, 31 checks passed         r45
project scripts            every script passes                    r45
=========================  =====================================  ===============================

``signoff run --release``, which allows no open sign-off item and holds the
figures to those recorded, then gave SIGNOFF PASS for both levels on the
same layouts at commit 618d14c, release 2.2: the partition with 30 checks
passed, the top with 32 (5 and 6 minutes, one after the other). ``make
handoff`` at that commit wrote the hand-off manifest of 34 files with the
tree clean, and ``make check-views`` passed on them (largest difference
0.059 ns, tolerance 0.1).

What changed
------------

==================================  ===============================================================
Part                                Change
==================================  ===============================================================
``rtl/wce_sync.v``,                 ``wce_reset_sync`` moved into a file of its own; no logic
``rtl/wce_reset_sync.v``            changed
``design.json``,                    the new file in the design's and the partition bench's file
``designs/wce_pgroup.json``         lists
``flow/scan_swap.tcl``,             every flop a scan flop; no setting leaves one out
``flow/wce_top.cfg.tcl``
``flow/scan_stitch.tcl``            root registers in the order of ``chain_last``, with no lockup
                                    latch between them; each flop's clock edge in
                                    ``scan_chains.tsv``; a falling-edge flop whose data and scan
                                    inputs are one net has its scan enable tied low
``scripts/check_floorplan.py``,     a register that is no scan flop, or a flop on no chain, fails
``scripts/placed_cells.py``         without exception
``scripts/scan_lengths.py``         chain lengths in shift cycles, by clock edge
``signoff/wce_top.toml``            the second root stage's timing offset (it drives
                                    ``scan_out[19]``)
release flow                        ``make rtl-unchanged`` (the RTL of release 2.1 against the
                                    synthesized top) with its self-test
==================================  ===============================================================

Layout
------

The partition is release 2.0's: ``make release-2.0`` rebuilds that release
from its commit, and ``make pg-unchanged`` shows the partition of this
release equal to it, file for file (8 files, run r45). The top is a new
layout, from the same synthesized netlist as release 2.1's. Sign-off's
``frozen`` check holds its outline, ports, pins and pin order to release
2.0's routed top, which release 2.1 kept (4 of 4 items, run r45), so
release 2.2 drops into the chip in the place of either.

=======================================  ==========================  ==========================
Figure (slow corner unless named)        Release 2.2 (r45)           Release 2.1 (r44)
=======================================  ==========================  ==========================
top setup                                +0.496 ns                   +0.088 ns
top hold, worst corner                   +0.090 ns                   +0.092 ns
six clock-pair directions, flat          setup +0.527 ns,            setup +0.088 ns,
                                         hold +0.137 ns              hold +0.088 ns
``clk_fast`` skew over the block         0.394 ns                    0.367 ns
``clk_half``, ``clk_vec`` skew           0.403, 0.335 ns             0.450, 0.271 ns
``clk_fast`` to a divided clock          0.262 ns                    0.307 ns
insertion from the ``clk_fast`` pin      4.130 ns                    4.133 ns
top placed cells                         21,030                      22,001
top spares                               1,056 in 78 islands         1,038 in 77 islands
top chains (planned 702)                 712, 712, 712, 710          711 each
=======================================  ==========================  ==========================

The top's setup figure is a table read's data from partition ``u_pg3``
into the APB side's held reply (``u_apb.reply_data[32]``, on
``clk_half``). The engine reset's recovery, which set release 2.1's thin
+0.088 ns into ``u_bank2``, has +1.94 ns at worst on this layout. The worst hold
path is the fail-log RAM's write data at the fast corner (+0.090 ns).

Power
-----

Power is sign-off's at the typical corner in ``func``. The partition is
unchanged, and the block fell by 0.30 mW or less in every window against
release 2.0 (``runs/r45_power_compare.rst``).

=========================================  ==============  ==============  ===========
Figure                                     Release 2.2     Release 2.1     Limit
=========================================  ==============  ==============  ===========
block, sustained window                    250.1 mW        250.4 mW        259 mW
partition, sustained window                59.6 mW         59.6 mW
block, table-load window, without the      32.1 mW         32.2 mW         40 mW
RAMs' figures
static drop, partition, sustained          1.25%           1.25%           2.0%
static drop, top, sustained                0.52%           0.52%           1.0%
=========================================  ==============  ==============  ===========

Verification
------------

The bench is unchanged. The top's sign-off bench, coverage (100% of lines
and branches) and mutants (30 of 30, and 20 of 20 in control logic) passed
in run r45, and so did the project's lockstep with release 1.2.1's RTL (12
runs), the gate checks, the four-state simulation, the assertions and the
scan shift through all 20 chains, chain 19 at 709 shift cycles for its 710
flops (Santiam-WCE verification, Scan and files of release 2.2). ``make
rtl-unchanged`` proved the synthesized top equal to release 2.1's RTL, and
its self-test saw the proof fail against release 2.0's.

Open items
----------

=================================================  ==========================================  =====
Item                                               State at release                            Run
=================================================  ==========================================  =====
partition utilization                              53.1% routed against 52%, the spares'       r45
                                                   1.5 points (release 2.0's partition)
pins' terms dropped from the core gate's enable    survives the locked bench; caught by the    r45
                                                   gate checks and ``make pg-lockstep``
``core_enable`` reset to 0                         survives the locked bench; caught by the    r45
                                                   gate checks
top chains                                         712, 712, 712 and 710 flops against the     r45
                                                   plan's 702; a full load stays 886 cycles
bench rule for accesses cut by ``rst_n``           the earlier runs' rule (``apb_pslverr``     r45
                                                   from the second ``pclk`` edge) is
                                                   stricter than the interface; could report
                                                   a false error (design review, row Q3)
IR drop in scan shift                              not run; the shift estimate, 79.8 mW, is    r45
                                                   below the sustained power
engine reset synchronizer's second stage in scan   takes its first stage's bit half a cycle    r45
                                                   later, so a load cannot give the two
                                                   different values; no ATPG has been run
=================================================  ==========================================  =====

The first four items stand in the sign-off pending list. The items of
release 2.0 stand as stated in Santiam-WCE release 2.0, Open items, except
the top's chains, given above.
