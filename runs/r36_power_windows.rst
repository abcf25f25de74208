r36 Power and IR drop of the release 1.2 layouts at full throughput
===================================================================

Releases 1.0 to 1.2 stated the block's power as sign-off's ``power_mw``
over the whole ``test=workload`` run, 117.7 mW in run r32. That run lasts
567,349 ns, and its vector traffic is 61 us of it (``traffic_start_ns``
328,184 to ``traffic_end_ns`` 389,044). The rest is the table load over APB
and the reads of the counters and the log, with the engine idle. The table
RAMs read in every ``clk_fast`` cycle while the engine runs, so the figure
did not describe the block at work, and the static drop had been judged at
it. Run r36 measured the layouts of run r32 over three windows of the same
run and judged the drop at the sustained power. No layout was changed.

Window
------

The workload now prints ``FIGURE sustained_start_ns`` and ``FIGURE
sustained_end_ns``, the times of the slot-0 events of the 100th and the
850th vector of its first pattern, over which ``cycles_per_vector`` is
measured: 750 vectors at one every four cycles on all 64 pins, with no gap
(331,474.8 to 353,974.8 ns, 22,500 ns). Stimulus and checks are unchanged,
and the bench figures stay at latency 19, spread 0 and 4.00 cycles a
vector. Both levels' configurations give ``[power]`` that window, in
``func`` at the typical corner, so ``power`` and ``ir`` are judged there.

``make power-windows`` runs sign-off's ``power`` check on the same layouts
over the table load (0 to ``traffic_start_ns``) and over the whole run, from
copies of the configurations with the window moved
(``scripts/power_window.py``). At the top, each partition counts at its own
run of the same window. The sustained window was run the same way here
(``--only power,ir``), at commit 9f3d2ea, on run r32's build.

Figures
-------

Sign-off's figures, typical corner, in mW unless named:

====================  =========  ==========  =========  =========  ==========  =========
Level                 partition  partition   partition  top        top         top
Window                sustained  table load  whole run  sustained  table load  whole run
====================  =========  ==========  =========  =========  ==========  =========
``power_mw``          69.006     26.099      27.486     287.563    111.887     117.674
internal              54.707     19.593      20.119     7.088      4.393       4.495
switching             14.294     6.500       7.361      4.444      3.091       3.231
leakage               0.006      0.006       0.006      0.006      0.006       0.006
clock                 11.320     9.856       10.011     3.320      2.880       2.922
sequential            24.546     14.818      15.154     3.800      2.355       2.418
combinational         6.606      1.368       1.959      3.383      2.253       2.373
macro                 26.534     0.057       0.361      277.059    104.398     109.961
``workload_ns``       22,500     328,184     567,349    22,500     328,184     567,349
``ir_drop_pct``       1.361                             0.604
====================  =========  ==========  =========  =========  ==========  =========

The top's internal, switching and leakage figures are its own cells; its
macro figure holds the four partitions at their own run of the window and
the two fail-log RAMs (1.035 mW in the sustained window). The whole-run
figures equal run r32's. The drop at the sustained power is 1.361% in the
partition (limit 2.0%) and 0.604% at the top (limit 1.0%), 16.3 and 7.2 mV,
so both levels pass, and together they use 1.97% of the 3% per rail.

Table RAMs against the read energy
----------------------------------

The kit's typical Liberty of ``RM_IHPSG13_1P_256x64_c2_bm_bist`` gives
49.634 pJ on a rising ``A_CLK`` with ``A_MEN`` and ``A_REN`` high and
``A_WEN`` low. One read each cycle at 133.333 MHz is

   49.634 pJ x 133.333 MHz = 6.618 mW a RAM,
   4 x 6.618 = 26.471 mW a partition, 16 x 6.618 = 105.9 mW in the block.

Sign-off gives the partition's four RAMs 26.534 mW in the sustained window,
0.063 mW (0.2%) over the read energy alone, which is the address, data and
enable pins' energy and the leakage. The RAMs are 38.5% of the partition
and 36.8% of the block (105.9 of 287.6 mW).

In the whole run the four RAMs read 0.361 mW, against 2.82 mW from the same
arithmetic at the run's read duty (``A_REN`` high 10.6% of the time: 0.106
x 26.471 mW). The analysis takes a state-dependent energy at the product
of its pins' high probabilities as if they were independent (0.1066 x
0.1058 x 0.9992 = 0.0113 for ``A_MEN``, ``A_REN`` and not ``A_WEN``),
while the enables rise and fall together. The whole-run and table-load
figures therefore understate the RAMs about ninefold. In the sustained
window the enables are high throughout and the product is exact.

Power by unit
-------------

``make power-breakdown`` splits each level's ``power/instances.tsv`` by
unit (``scripts/power_split.py``). Each instance is named to a unit by
hierarchy, or, for a gate of no hierarchy, by the unit of the nearest
registers that it feeds; an instance that no rule names, or that two
units claim, fails the split, and the units must sum to sign-off's
figures. In the sustained window:

==========================================  ==========  ==========
Unit                                        partition   top, own
                                            (mW)        cells (mW)
==========================================  ==========  ==========
table RAMs and their read-data registers    37.62       n/a
schedulers, compare units and distribution  13.67       0.51
partition sequencer and fail gather         1.09        n/a
receiver, collector, fail log and its       n/a         3.18
RAMs, and APB
vector register, run control, phase         n/a         1.18
counter and reset synchronizers
clock-tree buffers and gates                11.32       3.34
repair and hold buffers                     5.30        3.33
spares and ties                             0.00        0.00
==========================================  ==========  ==========

Of the table unit, 26.53 mW is the RAMs and 11.03 mW the registers and
gates of ``wce_table``: the address and write-data registers and the chain
of four 60-bit read-data stages, each loaded in every cycle. The repair row
is 4.17 mW of timing repair buffers, 1.07 mW of port buffers and 0.06 mW of
hold buffers. In the table-load window the partition still draws 26.1 mW
with the engine idle, 9.9 mW of it in the clock tree and 14.8 mW in its
registers, which are clocked in every cycle. The tables of all three
windows at both levels, from the release run, are ``r37_power_wce_pgroup.rst``
and ``r37_power_wce_top.rst``.

Scan shift
----------

``make shift-power`` (``scripts/shift_power.tcl`` in sta and
``scripts/shift_power.py``) estimates the shift power at 25 MHz on the same
layouts at the typical corner: every flip-flop output toggles with
probability 0.5 in each shift cycle (random fill), ``scan_clk`` reaches
every register and memory clock, ``scan_en`` opens every clock gate, and
the functional clocks are held. The block draws 81.65 mW (partition 16.91
mW, top's own cells 14.00 mW), 62.50 mW at a toggle rate of 0.25
(``r36_shift_power.txt``). The estimate is below the sustained functional
power of the block and of each partition, so the drop in shift is bounded
by the functional check. The top's own cells draw more in shift (14.00 mW)
than in the sustained window (11.54 mW), but the top's drop is set by the
partitions' current, which falls from 276.0 to 67.7 mW.

Recoveries for the next layout
------------------------------

None is made in release 1.2.1. Savings are estimates at the sustained
window unless named, from the figures above.

======================================  ==========  ======================================  ======
Recovery                                Saving      Figure it rests on                      RTL
                                        (block)                                             change
======================================  ==========  ======================================  ======
load each of a table's three held       about 20    11.03 mW of ``wce_table`` registers     yes
read-data stages once a vector through  mW          and gates a partition; 180 of its
a clock gate, instead of shifting                   about 300 registers a table cut to a
them every cycle                                    quarter of their activity
gate each partition's clock while the   about 95    26.1 mW a partition in the table load   yes
engine is stopped and no table access   mW in the   (clock tree 9.9, registers 14.8)
is pending                              table load
                                        window
load the RAM write-data register only   about 4 mW  60 of about 300 ``wce_table``           yes
on a table access                                   registers a table, clocked in every
                                                    cycle with constant data
size the partition's clock-tree         up to 8 mW  5.4 mW of clock-buffer internal power   no
buffers to their load (170 ``buf_16``               a partition, 617 buffers
and 447 ``buf_8``) and shorten leaves
fewer timing repair buffers on the      up to 8 mW  4.17 mW of repair buffers a partition   no
table read-data and address paths by                (2,661 cells), 3.33 mW at the top
placement
======================================  ==========  ======================================  ======

The table RAMs' 105.9 mW is the energy of one read a cycle, which the
pipeline needs while it runs (four pins a RAM in the four cycles of a
vector); only a read whose address repeats that of the pin's last read
could be skipped, which saves 49.6 pJ a read and depends on the patterns.
