r45 Release 2.2 sign-off
========================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
49bba76 with an empty build folder and a copy of the lock beside it (35
minutes). It rebuilt release 2.0 from its commit (``make release-2.0``),
laid out the partition and the new top, and gave SIGNOFF PASS for both
levels, but the project's power breakdown stopped on the top: the new
scan-enable tie (``scan_edge_tie_19_709``) matched no rule of
``scripts/power_split.py``, and the hand-off views, which take the
breakdown, were therefore not written (``signoff: failed: views power
power``). Commit e406e5c gives the tie its rule and changes nothing else.

The record run is ``make signoff SIGNOFF_ARGS=--record`` at e406e5c in the
same clone, pulled forward, on the same build (25 minutes). Make rebuilt no
layout, since no input of a layout had changed, and ran sign-off on both
levels and every project script on those layouts:

::

  SIGNOFF PASS wce_pgroup: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  SIGNOFF PASS wce_top: 31 passed; not applicable: rebuilt, faults, record
  scan shift: PASS, 20 chains
  rtl-unchanged: PASS
  lockstep: PASS (12 runs)
  flat-timing: PASS (worst setup slow 0.527 ns, hold slow 0.396 ns, setup fast 4.683 ns, hold fast 0.137 ns over six directions; ...)
  clock-skew: PASS (slow skew clk_fast 0.394, clk_half 0.403, clk_vec 0.335, insertion 4.130, pair skew 0.262; ...)
  floorplan check wce_top: PASS (0 faults)
  same layout: PASS (8 files)
  check-views: PASS (reports build/views/*.txt)
  power load: PASS, 32.0695 mW without the RAMs, within the limit of 40 mW
  signoff: every level and script passed

Both invocations gave the same sign-off figures of both levels.

What the release mends
----------------------

Both findings are on release 2.1 against the requirements (Santiam-WCE
design review, rows T1 and T2).

Release 2.1 left the engine reset synchronizer's two root stages
(``u_rstgen.u_eng_sync.stage1`` and ``stage2``) out of the scan chains
through a ``scan_excluded`` setting of the flow. The setting is gone: every
flop becomes a scan flop at the swap stage, and the two join chain 19 after
the dividers, as registers at the root that share its edge and so need no
lockup latch between them. The first shifts only into its own second stage,
which takes the falling edge and ends the chain. The project's floorplan
check rejects a register that is no scan flop, or a flop on no chain, again;
on run r44's placed top it fails with "2 registers are not scan flops (e.g.
u_rstgen.u_eng_sync.stage1$_DFF_P_)" and "2 scan flops on no chain".

``wce_reset_sync`` moved from ``rtl/wce_sync.v`` into
``rtl/wce_reset_sync.v``. Both levels synthesize to netlists byte for byte
equal to run r44's, and ``make rtl-unchanged`` proves the synthesized top
equal to release 2.1's RTL; its self-test sees the proof fail against
release 2.0's RTL.

Release runs
------------

At commit 618d14c, release 2.2, which adds this record and the documents,
``signoff run --release`` ran on the same build, the partition first and
the top after it: the partition gave SIGNOFF PASS with 30 checks passed
(``lock`` among them; not applicable: frozen, rebuilt, levels, faults), and
the top SIGNOFF PASS with 32 (not applicable: rebuilt, faults), with every
recorded figure held. ``make handoff`` then wrote the manifest of 34 files
at that commit with the tree clean, and ``make check-views`` passed
(largest difference 0.059 ns).

Designs tried before this run
-----------------------------

In a working build, which is no run of record, the first layout with both
stages on chain 19 failed the flow's ECO check in shift mode at the slow
corner with -1.537 ns: ``scan_en``, with its 16 ns budget after the rising
edge of ``scan_clk``, reached the scan enable of the falling-edge second
stage, which takes it half a period after that edge. No layout meets that.
The stage's data and scan inputs are both its first stage's output, so the
enable selects nothing; the stitcher ties it low (``scan_edge_tie_*``), and
the next layout passed both modes at both corners.

Figures
-------

=========================================  ===========  ===========
Figure                                     r44 (2.1)    r45 (2.2)
=========================================  ===========  ===========
top setup, slow corner (sign-off)          +0.088 ns    +0.496 ns
top hold, worst corner (sign-off)          +0.092 ns    +0.090 ns
partition setup and hold                   +0.945,      equal
                                           +0.052 ns
six clock-pair directions, flat, setup     +0.088 ns    +0.527 ns
six clock-pair directions, flat, hold      +0.088 ns    +0.137 ns
``clk_fast`` skew over the block           0.367 ns     0.394 ns
``clk_half`` skew                          0.450 ns     0.403 ns
``clk_vec`` skew                           0.271 ns     0.335 ns
``clk_fast`` to a divided clock            0.307 ns     0.262 ns
insertion from the ``clk_fast`` pin        4.133 ns     4.130 ns
block power, sustained window              250.4 mW     250.1 mW
block, table load, without the RAMs        32.2 mW      32.1 mW
static drop, top / partition               0.52% /      0.52% /
                                           1.25%        1.25%
top scan flops on chains                   2,844        2,846
top chains (flops)                         711 each     712, 712,
                                                        712, 710
top placed cells                           22,001       21,030
logic cells, all levels                    40,881       40,881
top global-route overflow, new route       1,123        1,982
view check, largest difference             0.047 ns     0.059 ns
=========================================  ===========  ===========

The top's setup figure is a table read's data from partition ``u_pg3`` to
``u_apb.reply_data[32]`` on ``clk_half``. The engine reset's recovery,
release 2.1's worst path, has +1.94 ns at worst. The worst hold path is the
fail-log RAM's write data (``u_faillog.write_data[55]`` to
``u_faillog.u_ram_high``) at the fast corner. The new layout holds fewer
hold buffers (1,571 against 2,087) and clock-tree cells (948 against
1,045) than run r44's; the routed layout has no DRC violation, and the
overflow is that of a new global route of every net, as for r44.

Sign-off's ``frozen`` check against release 2.0's top found the outline,
ports, pins and pin order unchanged, with 3,913 cells added, 4,623 removed,
5,806 resized and 14,313 moved.
