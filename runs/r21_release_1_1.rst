r21 Release 1.1 sign-off from a clean checkout
==============================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit
72fa989 with an empty build folder, beside a copy of the locked limits, on
the default eight layout threads and 14 sign-off cores. It took 65
minutes: about 13 to rebuild release 1.0 from its commit, build the
partition and make the 1.1 top by the guarded ECO, 20 for the partition's
whole sign-off (its DRC most of it), 18 for the top's, and 14 for the
project's scripts, with the congestion maps drawn beside them. Run r22's
DRC shared the machine for the first 40 minutes. The top's routed DEF is
byte for byte the one of run r20's committed setting (sha256 0690c064).

============================  ==========================================
Step                          Result
============================  ==========================================
release 1.0 rebuilt           10 files equal to the release's checksums
partition against 1.0         DEF, database, netlist, GDS (time stamps
                              aside), LEF and three Liberty views equal
ECO patch                     equal to the committed one; patched
                              netlist proved equal to the RTL
ECO stages                    both modes pass at both corners
sign-off, ``wce_pgroup``      SIGNOFF PASS, 29 checks passed
sign-off, ``wce_top``         SIGNOFF PASS, 32 checks passed, ``frozen``,
                              ``equiv``, ``rebuilt`` and ``goals`` among
                              them
equivalence, scan shift       pass (4 partition chains, 20 top chains,
                              the same chains as r19)
four-state simulation         pass, with its bad case rejected
bound assertions              pass on all 12 runs, 3 assertion cases and
                              6 fail-limit mutants rejected
flat timing, six directions   pass
clock skew and insertion      pass
floorplan checks              pass at both levels
hand-off view check           pass in both modes, 4 bad cases rejected
placed-cell tables            no unclassified cell
ECO check self-test           rejects the unrepaired patch, and leaves
                              the stage's own reports in place
============================  ==========================================

The ECO
-------

The patch added 468 cells and 468 nets, as in r19. With the clock trunks
guarded, the closing stage's repairs and the spare islands bring the cells
that sign-off's ``frozen`` check counts to 1,185 (r19: 1,156), and it found
0 removed, 0 resized and 0 moved, with 2,515 nets rerouted (r19: 2,158;
the router moved released wires off the guarded tracks). ``equiv`` proved
2,843 registers, 1,064 outputs and 1,440 macro inputs of the final netlist
equal to the 1.1 synthesis. The flow's own figures::

   eco apply: 886 cells placed, 1138 nets routed
   guard: 455 clock trunk and branch nets held while the router runs
   eco before: func slow setup -0.186 hold 0.240, func fast setup 2.886 hold 0.073
   eco slack1: func slow setup 0.441 hold 0.240, func fast setup 2.886 hold 0.096
   eco check: shift slow setup 14.822 hold 0.240, shift fast setup 18.165 hold 0.096
   eco check: func slow setup 0.441 hold 0.240, func fast setup 2.886 hold 0.096
   eco check: both modes pass at both corners

.. image:: r21_eco.png
   :width: 600

The routed top with the cells that the ECO added in red, drawn larger than
they are, and the 19 spare islands in blue; the rest of the top's cells are
grey, the partitions and RAMs the large boxes.

``make clock-neighbours`` (``r21_clock_neighbours.txt``): beside the 959
clock nets whose wires the ECO left as they were, the ECO added 970 um of
parallel wiring within 1 um, all on Metal2 and Metal3 beside leaves, and
took away 873 um on Metal4 and Metal5; r19's ECO had added 4,689 um, 2,682
of it on Metal5.

Figures
-------

==========================================  =============  =============
Figure                                      Partition      Top
==========================================  =============  =============
setup, slow, worst mode                     +0.431 ns      +0.441 ns
hold, worst corner and mode                 +0.048 ns      +0.093 ns
placed cells                                13,866         20,245
logic cells (all levels at the top)         7,833          40,092
static IR drop (limit 2.0% / 1.0%)          0.67%          0.24%, estimate
power, workload run, typical                27.5 mW        117.6 mW
DRC, LVS                                    clean          clean
mutants caught, all / control               30/30, 20/20   30/30, 18/20
==========================================  =============  =============

The top's control survivors are 98 and 104, as at release 1.0. Sign-off
proved mutant 96 (``u_collect.sample_new`` never reset) equivalent in this
run, where r19's proof had ended at its time limit, and drew a caught
mutant in its place.

Worst paths at sign-off, three per level, mode, corner and check (slack in
ns; the typical corner is in the run's tables)::

   wce_pgroup func  fast setup   +2.252 u_seq.tbl_rdata[52]$_DFFE_PN0P_/Q -> tbl_rdata[52] (output setup)
   wce_pgroup func  fast setup   +2.255 u_seq.tbl_rdata[44]$_DFFE_PN0P_/Q -> tbl_rdata[44] (output setup)
   wce_pgroup func  fast setup   +2.275 tbl_addr[0] -> g_table[2].u_table.ram_addr[0]$_DFF_P_/D (setup)
   wce_pgroup func  fast hold    +0.059 tbl_wdata[10] -> g_table[2].u_table.ram_din[10]$_DFF_P_/D (hold)
   wce_pgroup func  fast hold    +0.061 tbl_wdata[54] -> g_table[2].u_table.ram_din[54]$_DFF_P_/D (hold)
   wce_pgroup func  fast hold    +0.064 tbl_wdata[54] -> g_table[3].u_table.ram_din[54]$_DFF_P_/D (hold)
   wce_pgroup func  slow setup   +0.431 u_seq.tbl_rdata[52]$_DFFE_PN0P_/Q -> tbl_rdata[52] (output setup)
   wce_pgroup func  slow setup   +0.648 u_seq.tbl_rdata[56]$_DFFE_PN0P_/Q -> tbl_rdata[56] (output setup)
   wce_pgroup func  slow setup   +0.699 u_seq.tbl_rdata[59]$_DFFE_PN0P_/Q -> tbl_rdata[59] (output setup)
   wce_pgroup func  slow hold    +0.274 g_table[3].u_table.ram_din[47]$_DFF_P_/Q -> g_table[3].u_table.u_ram.g_256x64.u_r
   wce_pgroup func  slow hold    +0.274 g_table[2].u_table.ram_din[11]$_DFF_P_/Q -> g_table[2].u_table.u_ram.g_256x64.u_r
   wce_pgroup func  slow hold    +0.287 g_table[1].u_table.ram_din[48]$_DFF_P_/Q -> g_table[1].u_table.u_ram.g_256x64.u_r
   wce_pgroup shift fast setup  +16.664 scan_en -> g_table[3].u_table.ram_addr[1]$_DFF_P_/SCE (setup)
   wce_pgroup shift fast setup  +16.764 scan_en -> g_table[2].u_table.read_data[51]$_DFF_PN0_/SCE (setup)
   wce_pgroup shift fast setup  +16.764 scan_en -> g_table[2].u_table.read_data[53]$_DFF_PN0_/SCE (setup)
   wce_pgroup shift fast hold    +0.048 scan_en -> u_seq.cap_char[27]$_DFFE_PN0P_/SCE (hold)
   wce_pgroup shift fast hold    +0.049 scan_en -> u_seq.cap_char[25]$_DFFE_PN0P_/SCE (hold)
   wce_pgroup shift fast hold    +0.051 scan_en -> u_seq.cap_char[23]$_DFFE_PN0P_/SCE (hold)
   wce_pgroup shift slow setup  +14.058 scan_en -> g_table[3].u_table.ram_addr[1]$_DFF_P_/SCE (setup)
   wce_pgroup shift slow setup  +14.082 scan_en -> g_table[3].u_table.ram_din[29]$_DFF_P_/SCE (setup)
   wce_pgroup shift slow setup  +14.088 scan_en -> g_table[2].u_table.ram_addr[2]$_DFF_P_/SCE (setup)
   wce_pgroup shift slow hold    +0.274 g_table[3].u_table.ram_din[47]$_DFF_P_/Q -> g_table[3].u_table.u_ram.g_256x64.u_r
   wce_pgroup shift slow hold    +0.274 g_table[2].u_table.ram_din[11]$_DFF_P_/Q -> g_table[2].u_table.u_ram.g_256x64.u_r
   wce_pgroup shift slow hold    +0.287 g_table[1].u_table.ram_din[48]$_DFF_P_/Q -> g_table[1].u_table.u_ram.g_256x64.u_r
   wce_top    func  fast setup   +2.994 scan_in[19] -> u_bank1.vec_char[28]$_DFF_PP0_/SCD (setup)
   wce_top    func  fast setup   +3.004 u_pg3/scan_out[0] -> scan_out[12] (output setup)
   wce_top    func  fast setup   +3.017 u_pg3/pe_stb_fire[5] -> pe_stb_fire[53] (output setup)
   wce_top    func  fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (h
   wce_top    func  fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (h
   wce_top    func  fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (h
   wce_top    func  slow setup   +0.441 u_pg3/tbl_rdata[44] -> u_apb.reply_data[44]$_DFF_PP0_/D (setup)
   wce_top    func  slow setup   +0.444 u_pg3/tbl_rdata[34] -> u_apb.reply_data[34]$_DFF_PP0_/D (setup)
   wce_top    func  slow setup   +0.774 u_pg3/pg_idle -> u_apb.stop_req$_DFFE_PP0P_/D (setup)
   wce_top    func  slow hold    +0.234 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD 
   wce_top    func  slow hold    +0.237 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (h
   wce_top    func  slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (h
   wce_top    shift fast setup  +18.165 u_vecreg.vec_ts[1]$_DFF_PP0_/Q -> scan_lockup_19_449/D (latch setup)
   wce_top    shift fast setup  +18.190 scan_lockup_18_379/Q -> u_vecreg.vec_char[2]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast setup  +18.225 scan_lockup_19_449/Q -> u_apb.request_data[33]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (h
   wce_top    shift fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (h
   wce_top    shift fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (h
   wce_top    shift slow setup  +15.027 apb_paddr[7] -> u_apb.prdata[29]$_DFFE_PP0P_/D (setup)
   wce_top    shift slow setup  +15.068 apb_paddr[7] -> u_apb.prdata[31]$_DFFE_PP0P_/D (setup)
   wce_top    shift slow setup  +15.103 apb_paddr[7] -> u_apb.prdata[30]$_DFFE_PP0P_/D (setup)
   wce_top    shift slow hold    +0.234 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD 
   wce_top    shift slow hold    +0.237 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (h
   wce_top    shift slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (h

The project's skew script on the same layouts (slow corner, maximum RC),
against the first build of 1.1 and release 1.0:

==========================================  ==========  =========  =========  ========
Figure                                      r21         r19        r15        Limit
==========================================  ==========  =========  =========  ========
clk_fast skew over the block                0.446 ns    0.459 ns   0.448 ns   0.6 ns
clk_fast skew inside each partition         0.258 ns    0.258 ns   0.258 ns
clk_half skew                               0.412 ns    0.415 ns   0.413 ns   0.6 ns
clk_vec skew                                0.425 ns    0.432 ns   0.429 ns   0.6 ns
clk_fast to divided clock, pairs            0.361 ns    0.361 ns   0.363 ns   0.6 ns
insertion from the clk_fast pin             3.628 ns    3.641 ns   3.630 ns   5.1 ns
==========================================  ==========  =========  =========  ========

Flat timing of the six clock-pair directions gave worst setup +0.467 ns
(clk_fast to clk_half, slow) and worst hold +0.114 ns (clk_vec to
clk_fast, fast, at ``u_pg1/u_seq.cap_char[10]``), against +0.442 and
+0.113 ns in r15, in the clock-pair report.

.. image:: r21_congestion_wce_top.png
   :width: 600

The top's global-route congestion, drawn by ``make congestion-maps``: the
routed layout routed again globally in OpenROAD with the routing stage's
layers and adjustments (total overflow 1,169 edges against adjusted
capacity, r19 1,183; the routed layout has no violation). The partition's
map is ``r21_congestion_wce_pgroup.png``. The placed cells by function are
in ``r21_cells_wce_pgroup.rst`` and ``r21_cells_wce_top.rst``.

Not checked here: the top's DRC with the partition read, which r22 ran on
the same DEF.

The release runs
----------------

With the recorded figures committed (``runs/signoff.csv``, commit 7effd54)
and the clock-pair report made again at that clean commit, ``signoff run
--release`` was run on both levels in the same clone at commit a9aa6ab, on
the same layouts, each with its own ``--out``::

   SIGNOFF PASS wce_pgroup: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS wce_top: 33 passed; not applicable: faults

They took 10 and 16 minutes. ``make handoff`` at commit 7effd54 wrote the
hand-off manifest of 31 files with the tree clean.
