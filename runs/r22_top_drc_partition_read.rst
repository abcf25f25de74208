r22 The top's DRC with the partition read, on the release layout
=================================================================

Run r18 read the partition and its table RAMs in the top's DRC once, on the
first build of release 1.1 (run r19). The guarded ECO of run r20 routes the
top again, so the check was repeated on the top that release 1.1 now
ships: sign-off's whole run of the top (``signoff run signoff/wce_top.toml
-D top_final=7_eco -j 14``, its own ``--out``) in the development checkout
with the flow of commit c55a4c6, whose build held the guarded ECO's layout and no run of
the partition on the same GDS, so that sign-off read the partition's GDS
and the table RAMs inside it. Its DEF (sha256 0690c064) is the one that run
r21 built from a clean checkout. The checked GDS was 110 MB.

::

   FAIL  drc          3 of 4 items passed, 3489 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer
                is Offgrid (All features are on a drawing grid of 5 nm)' at (4252.12, 1231.16)
                in wce_top ... and 16381 more
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
                 of over 10,000 cells

``make drc-markers DRC_DIR=build/so_guard/drc``::

   18 RAMs, 16384 markers
   metal1_pin_Offgrid: 16384 markers, 16384 inside the RAMs, 0 outside
   drc markers: PASS (every marker lies inside a RAM)

As in r18, M2.b has no marker, and every marker lies inside the kit's table
RAMs, on their Metal1 pin shapes, 1,024 in each. The run's other checks
passed but for three that a run without the partition's own sign-off on the
same GDS cannot pass (``lvs`` and ``levels``, which want the partition
judged first, and ``record``, whose power figure then leaves out the
partitions); run r21 passed all three on the same layouts. The DRC took 58
minutes beside the partition's steps of run r21.
