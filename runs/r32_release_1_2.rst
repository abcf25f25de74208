r32 Release 1.2 sign-off from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
619ee75 with an empty build folder, beside a copy of the locked limits, on
the default eight layout threads and 14 sign-off cores. It took 55
minutes: about 10 to rebuild release 1.0 and release 1.1's top from their
commits, build the partition and make the 1.2 top by the metal-only ECO,
then both levels' whole sign-off, the top's DRC most of it, and the
project's scripts, with the congestion maps drawn beside them. It ended
with ``signoff: every level and script passed``. The figures that
``--record`` wrote are the committed ``runs/signoff.csv``. Run r31, the
same command at commit 0df9041, whose code differs only in a test case's
folder, had given both levels SIGNOFF PASS with the same figures when the
machine stopped during the project's scripts; its build was lost, and r32
replaces it.

============================  ==========================================
Step                          Result
============================  ==========================================
release 1.0 rebuilt           10 files equal to the release's checksums
release 1.1 rebuilt           6 files equal to the release's checksums
partition against 1.0         DEF, database, netlist, GDS (time stamps
                              aside), LEF and three Liberty views equal
spare script                  derived again, equal to the committed one;
                              1.1 netlist with the spares joined proved
                              equal to the 1.2 RTL
ECO stage ``8_metal``         both modes pass at both corners (func slow
                              setup +0.445 ns, hold +0.243 ns; fast
                              setup +2.886 ns, hold +0.096 ns; no pin
                              over a limit)
metal diff                    107 nets differ, all in the changed set
sign-off, ``wce_pgroup``      SIGNOFF PASS, 29 checks passed
sign-off, ``wce_top``         SIGNOFF PASS, 32 checks passed, ``frozen``,
                              ``equiv``, ``rebuilt``, ``levels`` and
                              ``goals`` among them
equivalence, scan shift       pass (4 partition chains, 20 top chains)
four-state simulation         pass, with its bad case rejected
bound assertions              pass on all 12 runs; 4 assertion cases and
                              20 mutant cases rejected
flat timing, six directions   pass
clock skew and insertion      pass
floorplan checks              pass at both levels
hand-off view check           pass in both modes, 4 bad cases rejected
placed-cell tables            no unclassified cell
self-tests of the ECO checks  pass (spare equivalence, metal diff, the
                              stage on a bad spare script)
============================  ==========================================

Both sign-off runs were made with ``--record``, so their ``record`` check
reads "not compared"; the release runs below compare the figures with the
committed file.

Frozen and equal
----------------

Sign-off's ``frozen`` check against release 1.1's top, with
``base_layers``, ``placement``, ``pins``, ``pin_order``, ``outline`` and
``ports`` kept and TopVia1 and TopMetal1 listed as unchanged: 0 changes in
each, 0 cells added, 0 removed, 0 resized, 0 moved, 107 nets rerouted.
``equiv`` proved the final netlist equal to the 1.2 synthesis: 1,064 of
1,064 outputs, 2,845 of 2,845 registers (next state, clock and reset) and
1,440 of 1,440 macro inputs, with ``scan_en`` at 0.

Spares used and connections changed
-----------------------------------

``eco/release-1.2/wce_top.spares.tcl`` (summary in ``wce_top.spares.txt``)
uses 43 spares: 36 gates, 2 flip-flops, 3 ``buf_4`` repeating ``_00532_``,
``_00534_`` and ``eco_148_y``, and 2 ``o21ai_1`` whose tied inputs hold the
new registers' reset pins high. It adds 43 nets, makes 138 pin joins (123
on spares, 15 on routed cells) and 95 cuts: 80 spare inputs taken off their
tie cells, which stay placed, and 15 routed inputs moved to a new net. The
islands used are 3 (5 spares), 4 (10), 5 (7), 9 (4), 10 (10) and 11 (7).

Changed layers
--------------

From ``build/wce_top/reports/8_metal_diff.rpt`` (``make metal-diff``),
against the 1.1 top's routed DEF::

   layer        added (um)  removed (um)
   Metal1          1927.94          0.00
   Metal2          4102.08        383.67
   Metal3          4500.51        511.02
   Metal4          3331.75        301.14
   Metal5          9383.12        319.39
   TopMetal1          0.00          0.00
   TopMetal2          0.00          0.00

   cut layer    vias added  vias removed
   Via1                241           139
   Via2                426           128
   Via3                273            13
   Via4                224             5
   TopVia1               0             0
   TopVia2               0             0

Metal1 to Metal5 and Via1 to Via4 change. The Metal1 wiring is the spares'
pin hook-ups: the released top had none on that layer.

Worst paths
-----------

Three per mode, corner and check at the top, slow and fast corners (slack
in ns; the typical corner is in the run's tables)::

   wce_top    func  fast setup   +2.994 scan_in[19] -> u_bank1.vec_char[28]$_DFF_PP0_/SCD (setup)
   wce_top    func  fast setup   +3.004 u_pg3/scan_out[0] -> scan_out[12] (output setup)
   wce_top    func  fast setup   +3.017 u_pg3/pe_stb_fire[5] -> pe_stb_fire[53] (output setup)
   wce_top    func  fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (hold)
   wce_top    func  fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (hold)
   wce_top    func  fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    func  slow setup   +0.444 u_pg3/tbl_rdata[44] -> u_apb.reply_data[44]$_DFF_PP0_/D (setup)
   wce_top    func  slow setup   +0.447 u_pg3/tbl_rdata[34] -> u_apb.reply_data[34]$_DFF_PP0_/D (setup)
   wce_top    func  slow setup   +0.750 u_pg3/pg_idle -> u_apb.stop_req$_DFFE_PP0P_/D (setup)
   wce_top    func  slow hold    +0.238 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD (hold)
   wce_top    func  slow hold    +0.240 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (hold)
   wce_top    func  slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    shift fast setup  +18.164 u_vecreg.vec_ts[1]$_DFF_PP0_/Q -> scan_lockup_19_449/D (latch setup)
   wce_top    shift fast setup  +18.189 scan_lockup_18_379/Q -> u_vecreg.vec_char[2]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast setup  +18.223 scan_lockup_19_449/Q -> u_apb.request_data[33]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (hold)
   wce_top    shift fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (hold)
   wce_top    shift fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    shift slow setup  +14.320 apb_paddr[7] -> u_apb.request_toggle$_DFFE_PP0P_/D (setup)
   wce_top    shift slow setup  +14.388 apb_paddr[7] -> u_apb.pslverr$_DFFE_PP0P_/D (setup)
   wce_top    shift slow setup  +14.484 apb_paddr[7] -> u_apb.prdata[29]$_DFFE_PP0P_/D (setup)
   wce_top    shift slow hold    +0.238 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD (hold)
   wce_top    shift slow hold    +0.240 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (hold)
   wce_top    shift slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)

The partition's paths are those of run r21, line for line (its layout is
release 1.0's), and are not repeated here. The two worst functional setup paths are release 1.1's
(+0.441 and +0.444 ns in r21), now +0.444 and +0.447 ns: their nets were
guarded while the changed nets routed. In shift mode the APB paths that the
patch lengthens lost 0.71 ns at the slow corner (r21 +15.027 ns), against a
40 ns ``scan_clk`` period.

Skew and flat timing
--------------------

The project's skew script (``make clock-skew``) and flat timing of the six
clock-pair directions (``make flat-timing``) on the same layouts, slow
corner with maximum RC, against release 1.1:

==========================================  ==========  =========  ========
Figure                                      r32         r21        Limit
==========================================  ==========  =========  ========
clk_fast skew over the block                0.446 ns    0.446 ns   0.6 ns
clk_half skew                               0.412 ns    0.412 ns   0.6 ns
clk_vec skew                                0.425 ns    0.425 ns   0.6 ns
clk_fast to divided clock, pairs            0.361 ns    0.361 ns   0.6 ns
insertion from the clk_fast pin             3.628 ns    3.628 ns   5.1 ns
flat setup, worst direction                 +0.470 ns   +0.467 ns  0 ns
flat hold, worst direction                  +0.114 ns   +0.114 ns  0 ns
==========================================  ==========  =========  ========

At the fast corner the skews were 0.239 (``clk_fast``), 0.233
(``clk_half``) and 0.179 ns (``clk_vec``), insertion 1.605 ns and pair skew
0.272 ns. The clock-pair report is ``clock_pairs.rst``, written at commit
619ee75 with the recorded ``runs/signoff.csv`` as the only local change.

Clock leaves and neighbours
---------------------------

``make clock-leaves`` from the 1.1 top to this layout
(``r32_clock_leaves.txt``) finds two of 542 leaves grown, the two ``pclk``
leaves that the new registers joined:

====================================  ==============  ==============  ==============  ========
Leaf                                  length (um)     sink slew (ns)  latest arrival  farthest
                                                                      (ns)            new sink
====================================  ==============  ==============  ==============  ========
``clknet_leaf_11_pclk_free_tap_out``  46.7 to 190.9   0.080 to 0.187  1.731 to 1.824  143 um
``clknet_leaf_10_pclk_free_tap_out``  53.8 to 130.2   0.065 to 0.092  1.742 to 1.768  76 um
====================================  ==============  ==============  ==============  ========

``pclk`` is asynchronous to the engine clocks, and sign-off's clock
checks (slew and the registers' arrivals) pass with the leaves so grown. ``make clock-neighbours``
(``r32_clock_neighbours.txt``): 990 of 992 clock nets keep their own wires,
the two leaves above are routed again, and the ECO laid 1,119.5 um of
parallel wiring within 1 um beside the clock nets whose wires it kept.

Views, cells and congestion
---------------------------

``make check-views`` compared the 1.2 top's Liberty views with flat timing
at 42 ports: largest differences 0.095, 0.052 and 0.028 ns in ``func`` and
0.086, 0.044 and 0.023 ns in ``shift`` at the slow, typical and fast
corners (r21: 0.100 ns at ``apb_paddr[15]``), against the 0.1 ns tolerance.
The placed-cell tables are ``r32_cells_wce_pgroup.rst`` and
``r32_cells_wce_top.rst``: 20,245 placed cells at the top, as in release
1.1, with 43 of the 209 spares used by 1.2. The congestion maps are
``r32_congestion_wce_pgroup.png`` and ``r32_congestion_wce_top.png``: a
new global route of every net of the top gives 1,215 overflow edges (r21
1,169); the routed layout has no violation.

.. image:: r32_eco.png
   :width: 600

The routed 1.2 top drawn by ``make eco-picture``: the 43 spares that the
ECO used in magenta, drawn larger than they are, the free spares in blue,
the changed nets' wires in yellow, the rest of the top's cells grey and the
partitions and RAMs as boxes.

The release runs
----------------

With the recorded figures and the documents committed (commit c352f03),
``signoff run --release`` was run on both levels in the same clone at that
commit, on the same layouts, each with its own ``--out``::

   SIGNOFF PASS wce_pgroup: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wce_top: 33 passed; not applicable: faults

They took 16 and 10 minutes, and ``record`` compared 19 and 20 figures
with ``runs/signoff.csv``. ``make handoff`` at commit c352f03 wrote the
hand-off manifest of 31 files with the tree clean, and ``make check-views``
on them passed as in the run above.
