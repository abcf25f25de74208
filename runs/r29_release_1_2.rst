r29 Sign-off of the 1.2 top
===========================

Run r29 ran the whole sign-off of the top on the last layout of run r28:
the 1.1 top rebuilt by ``make release-1.1`` (six files equal to the
release), the spare script of ``eco/release-1.2`` derived again and equal
to the committed one, and the ``8_metal`` stage run with eight threads and
streamed to GDS. The stage's own check fails on this layout, so ``make
signoff`` stops at it; the layout was kept by running the stage alone, and
sign-off was run on it with ``signoff run signoff/wce_top.toml -D
top_final=8_metal``. The partition was not run again: it is release 1.0's
(``make pg-unchanged``) and signed off in run r21.

Verdict: ``SIGNOFF FAIL wce_top (not signed off): 25 passed; failed: drc,
lvs, slack, electrical, rebuilt, levels, goals, record`` (whole run, 51
minutes, most of it DRC).

The checks that fail::

   FAIL  electrical   11 of 19 items passed
         slew/func/slow_1p08V_125C: 33 pins over; worst spare_9_6/A1 1.549 ns (at most 1)
         fanout/func/slow_1p08V_125C: 1 pins over; worst rebuffer977/X 9 (at most 8)
   FAIL  slack        41 of 42 items passed
         setup/func/slow_1p08V_125C: -0.084174 ns, apb_paddr[7] to u_apb.pslverr$_DFFE_PP0P_/D;
         1 of 6677 endpoints miss
   FAIL  goals        7 of 9 items passed
         setup_slack_ns: -0.084174 (at least 0.441)
         hold_slack_ns: 0.092942 (at least 0.093)

Five more checks failed. Four of them because the top was judged alone,
without the partition's own run in the same build folder, which ``make
signoff`` runs first: ``levels`` (no run of its own has judged the partition's GDS),
``lvs`` (nothing shows that the partition is clean), ``drc`` (16,384
``metal1_pin_Offgrid`` markers, which run r22 placed inside the kit's table
RAMs of the partition) and ``record`` (power counted without the
partition's run, 7.7 against 117.6 mW), and ``rebuilt`` failed on files
left in the build folder by earlier runs of the derivation. The hold goal
read 0.093 ns against release 1.1's +0.092942 ns, the same figure, and now
reads 0.0929 ns, with the setup goal at 0.4407 ns (run r21's +0.440781 ns).

The partition's own whole run then passed on the same build (``SIGNOFF
PASS wce_pgroup: 30 passed``), and the top was run again with ``--only
lvs,levels,goals,rebuilt,record,slack,electrical,frozen,equiv``: ``lvs`` and
``levels`` passed, ``frozen`` and ``equiv`` passed again, and ``slack``,
``electrical`` and the setup goal failed as before. The ``rebuilt`` entry
of the configuration compared every file of ``eco/release-1.2``, the
committed list of spares not to use among them; it now compares the three
derived files and passes. The top's DRC was not run again; in a whole
``make signoff`` the partition's run precedes it and its GDS is taken as
signed, as in run r21.

Every other check passed, ``frozen`` among them with the base layers, the
placement, the pins and their order, the outline and the ports kept and
TopVia1 and TopMetal1 unchanged, and ``equiv`` against the 1.2 synthesis.
The bench, gate simulation and coverage pass, and the mutant draw gives
30/30 and 18/20 (96 proved to change no output; 98 and 104 survive as at
1.1).

The slew misses are all at the slow corner, on twelve nets: the patch's
reads of single-strength routed nets in islands 3, 5, 9 and 11 (the
worst, the state decode ``_00532_`` of ``_06727_``, a ``sg13g2_nor2_1``
with six loads of its own) and a few spare outputs with long branches. The
fanout miss is the patch's read of ``net977``, whose buffer already drove
eight loads; the derivation does not yet bar such nets. Worst paths at
sign-off, three per mode, corner and check (slack in ns)::

   wce_top    func  fast setup   +2.994 scan_in[19] -> u_bank1.vec_char[28]$_DFF_PP0_/SCD (setup)
   wce_top    func  fast setup   +3.004 u_pg3/scan_out[0] -> scan_out[12] (output setup)
   wce_top    func  fast setup   +3.017 u_pg3/pe_stb_fire[5] -> pe_stb_fire[53] (output setup)
   wce_top    func  fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (hold)
   wce_top    func  fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (hold)
   wce_top    func  fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    func  slow setup   -0.084 apb_paddr[7] -> u_apb.pslverr$_DFFE_PP0P_/D (setup)
   wce_top    func  slow setup   +0.011 apb_paddr[7] -> u_apb.apb_state[2]$_DFF_PP0_/D (setup)
   wce_top    func  slow setup   +0.375 apb_paddr[7] -> u_apb.pready$_DFF_PP0_/D (setup)
   wce_top    func  slow hold    +0.234 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD (hold)
   wce_top    func  slow hold    +0.236 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (hold)
   wce_top    func  slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    shift fast setup  +18.164 u_vecreg.vec_ts[1]$_DFF_PP0_/Q -> scan_lockup_19_449/D (latch setup)
   wce_top    shift fast setup  +18.189 scan_lockup_18_379/Q -> u_vecreg.vec_char[2]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast setup  +18.226 scan_lockup_19_449/Q -> u_apb.request_data[33]$_DFF_PP0_/SCD (setup)
   wce_top    shift fast hold    +0.093 u_faillog.write_data[59]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[27] (hold)
   wce_top    shift fast hold    +0.094 u_faillog.write_data[48]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[16] (hold)
   wce_top    shift fast hold    +0.095 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)
   wce_top    shift slow setup  +13.081 apb_paddr[7] -> u_apb.pslverr$_DFFE_PP0P_/D (setup)
   wce_top    shift slow setup  +13.177 apb_paddr[7] -> u_apb.apb_state[2]$_DFF_PP0_/D (setup)
   wce_top    shift slow setup  +13.541 apb_paddr[7] -> u_apb.pready$_DFF_PP0_/D (setup)
   wce_top    shift slow hold    +0.234 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][20]$_DFF_PP0_/SCD (hold)
   wce_top    shift slow hold    +0.236 u_vecreg.vec_number[30]$_DFF_PP0_/Q -> u_vecreg.result_pipe[1][30]$_DFF_PP0_/D (hold)
   wce_top    shift slow hold    +0.243 u_faillog.write_data[55]$_DFFE_PP_/Q -> u_faillog.u_ram_high.u_macro/A_DIN[23] (hold)

On the same layout ``make clock-skew`` gave ``clk_fast`` skew 0.446 ns,
insertion 3.628 ns, ``clk_half`` 0.412 ns, ``clk_vec`` 0.425 ns and pair
skew 0.361 ns at the slow corner, each as in run r21, and ``make
flat-timing`` gave worst setup +0.456 ns (r21 +0.467 ns) and hold +0.114 ns
over the six clock-pair directions. ``make scan-shift-top`` shifted through
all 20 chains of ``eco/release-1.2/scan_chains.tsv``, chain 19 two flops
longer. The placed-cell table (``r29_cells_wce_top.rst``) counts 43 of the
209 spares used by 1.2, the ECO picture (``r29_eco.png``) marks them and
the changed nets' wires, and ``r29_clock_neighbours.txt`` gives the wiring
laid beside the clock nets: 990 of 992 clock nets keep their own wires.

``make clock-leaves`` from the 1.1 top to this layout
(``r29_clock_leaves.txt``) finds two of 542 leaves grown, the two ``pclk``
leaves that the new registers joined: ``clknet_leaf_11_pclk_free_tap_out``
from 46.7 to 190.0 um, its sinks' slew from 0.080 to 0.150 ns and its
latest arrival from 1.731 to 1.792 ns, the new register 143 um from the
leaf's nearest sink or driver, and ``clknet_leaf_10_pclk_free_tap_out``
from 53.8 to 131.0 um, 0.065 to 0.090 ns and 1.742 to 1.767 ns, 76 um.

.. image:: r29_eco.png
   :width: 600
