r15 Release sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_ARGS=--record`` ran in a fresh clone of commit aefe931
with an empty build folder, beside a copy of the locked limits, on the
default eight layout threads and 14 sign-off cores. It took 52 minutes: 6
to build both levels to GDS with their views, 22 for the partition's whole
sign-off (21 of them DRC), 17 for the top's (15 of them DRC, with the
partition taken as a black box on the strength of its own run), and 7 for
the project's scripts. The layouts it built are byte for byte those of r14
(the same DEF at both levels).

============================  ==========================================
Step                          Result
============================  ==========================================
sign-off, ``wce_pgroup``      SIGNOFF PASS, 29 checks passed
sign-off, ``wce_top``         SIGNOFF PASS, 30 checks passed
equivalence, scan shift       pass (4 partition chains, 20 top chains)
four-state simulation         pass, with its bad case rejected
bound assertions              pass on all 12 runs, 3 cases rejected
flat timing, six directions   pass
clock skew and insertion      pass
floorplan checks              pass at both levels
hand-off view check           failed, then passed at 9528a7a
============================  ==========================================

The view check found setup and hold arcs on ``scan_en`` in the block's
Liberty that flat timing, with ``scan_en`` held at 0, does not have. The
abstract stage had taken the layout flow's setting that leaves ``scan_en``
free. Commit 9528a7a writes the views with ``scan_en`` held. In the same
clone, ``make check-views check-views-selftest`` at 9528a7a rebuilt the
views and passed: 66 figures of 42 ports at each corner within 0.053 ns
(slow), 0.028 ns (typical) and 0.015 ns (fast) of flat timing, against a
tolerance of 0.1 ns. The rebuilt DEF, the partition's GDS and views were
unchanged; the top's GDS differed only in its cell time stamps.

With the recorded figures committed, ``signoff run --release`` was run on
both levels in the same clone at commit b037270, on the same layouts: the
partition gave SIGNOFF PASS (30 checks, the record among them) in 8.5
minutes and the top SIGNOFF PASS (31 checks) in 13.5 minutes. The kit's extra
DRC rules stay out of a release of over 10,000 cells.

Sign-off figures (recorded in ``signoff.csv``):

==========================================  =============  =============
Figure                                      Partition      Top
==========================================  =============  =============
setup, slow, worst mode                     +0.431 ns      +0.420 ns
hold, worst corner and mode                 +0.048 ns      +0.091 ns
shift hold, slow / fast                     +0.274/+0.048  +0.236/+0.091
logic cells (all levels at the top)         7,833          39,869
placed cells                                13,866         19,050
utilization                                 51.8%          n/a
die area                                    1,401,377 um2  7,838,208 um2
static IR drop (limit 2.0% / 1.0%)          0.67%          0.24%, estimate
power, workload run, typical                27.5 mW        117.4 mW
DRC, LVS                                    clean          clean
mutants caught, all / control               30/30, 20/20   30/30, 18/20
==========================================  =============  =============

The top's two control survivors (98, ``ram_ren`` stuck at 1, and 104,
``cap_ts`` loaded every cycle) are analysed in the verification reference.

Worst paths at sign-off, three per level, mode, corner and check (slack in
ns)::

   wce_pgroup func slow  setup +0.431 u_seq.tbl_rdata[52] -> tbl_rdata[52]        clk_fast
                               +0.648 u_seq.tbl_rdata[56] -> tbl_rdata[56]        clk_fast
                               +0.699 u_seq.tbl_rdata[59] -> tbl_rdata[59]        clk_fast
   wce_pgroup func fast  hold  +0.059 tbl_wdata[10] -> g_table[2] ram_din[10]     clk_fast
                               +0.061 tbl_wdata[54] -> g_table[2] ram_din[54]     clk_fast
                               +0.064 tbl_wdata[54] -> g_table[3] ram_din[54]     clk_fast
   wce_pgroup shift slow setup +14.058 scan_en -> g_table[3] ram_addr[1]          scan_clk
                               +14.082 scan_en -> g_table[3] ram_din[29]          scan_clk
                               +14.088 scan_en -> g_table[2] ram_addr[2]          scan_clk
   wce_pgroup shift fast hold  +0.049 scan_en -> u_seq.cap_char[27]               scan_clk
                               +0.049 scan_en -> u_seq.cap_char[25]               scan_clk
                               +0.051 scan_en -> u_seq.cap_char[23]               scan_clk
   wce_top    func slow  setup +0.420 u_pg3 -> u_apb.reply_data[34]               clk_fast
                               +0.816 u_pg3 -> u_apb.reply_data[44]               clk_fast
                               +0.820 u_pg3 -> u_apb.stop_req                     clk_fast
   wce_top    func fast  hold  +0.093 u_faillog.write_data[59] -> log RAM         clk_half
                               +0.093 u_faillog.write_data[48] -> log RAM         clk_half
                               +0.095 u_rx.rx_char[114] -> u_rx.held_beat[25]     clk_half
   wce_top    shift slow setup +16.373 apb_paddr[4] -> u_apb.prdata[12]           scan_clk
                               +16.692 apb_paddr[4] -> u_apb.prdata[22]           scan_clk
                               +16.775 rst_n -> u_pg3                             scan_clk
   wce_top    shift fast hold  +0.091 seq_data[68] -> u_rx.held_beat[68]         scan_clk
                               +0.093 u_faillog.write_data[59] -> log RAM         scan_clk
                               +0.093 u_faillog.write_data[48] -> log RAM         scan_clk

The project's skew script on the same layouts (slow corner, maximum RC):

==========================================  ==========  ========
Figure                                      Measured    Limit
==========================================  ==========  ========
clk_fast skew over the block                0.448 ns    0.6 ns
clk_fast skew inside each partition         0.258 ns
clk_half skew                               0.413 ns    0.6 ns
clk_vec skew                                0.429 ns    0.6 ns
clk_fast to divided clock, pairs            0.363 ns    0.6 ns
insertion from the clk_fast pin             3.630 ns    5.1 ns
==========================================  ==========  ========

Flat timing of the six clock-pair directions: worst setup +0.442 ns
(clk_fast to clk_half, slow) and worst hold +0.113 ns (clk_vec to clk_fast,
fast), in the clock-pair report.

.. image:: r15_partition.png
   :width: 300

The routed partition; the routed top is the README's picture.
