r18 The top's DRC with the partition read
=========================================

The sign-off runs of r15 read no table RAM's layout. The partition's DRC
takes the kit's RAMs as black boxes, and the top's took the signed
partition as one, on the strength of the partition's own run. r14, which
read the partition, had found 10,308 M2.b markers on the seams of
back-to-back table RAMs, since closed by a 2 um gap.

Sign-off's DRC of the 1.1 top was run once with the partition read:
``signoff run signoff/wce_top.toml --only drc -j 4`` with its own
``--out``, in a copy of the project at commit c80ec98 whose build folder
held the 1.1 layouts and no run of the partition, so that sign-off read the
partition's GDS and the table RAMs inside it, as r14 did. It took 47
minutes on four cores; the checked GDS was 109 MB, against 63 MB for the
top alone. Its DEF (sha256 6779e10f) is the one that r19 rebuilt.

::

   FAIL  drc          3 of 4 items passed, 2820 s
           fail rule/metal1_pin_Offgrid: 16384 of '3.1 metal1_pin_Offgrid: metal1_pin layer
                is Offgrid (All features are on a drawing grid of 5 nm)' at (4252.12, 1231.16)
                in wce_top ... and 16381 more
           note: black boxes, not checked inside: RM_IHPSG13_2P_1024x32_c2_bm_bist (the kit's)
           note: the kit's extra rules were not run: decks.extra_rules is false in a design
                 of over 10,000 cells

``make drc-markers`` placed every marker against the RAM outlines of the
layout::

   18 RAMs, 16384 markers
   metal1_pin_Offgrid: 16384 markers, 16384 inside the RAMs, 0 outside
   drc markers: PASS (every marker lies inside a RAM)

M2.b is gone: no rule other than ``metal1_pin_Offgrid`` has a marker. All
16,384 markers, 1,024 in each of the 16 table RAMs, lie inside the kit's RAM
layout, on its Metal1 pin shapes, which are off the 5 nm grid. They are the
kit's, not the design's, and the same as r14 found. The fail-log RAMs were
black boxes in this run as in every other.

This run is not a sign-off verdict. The whole runs of r19 take the signed
partition as a black box, as r15 did, and their DRC is clean; this run
shows what they do not read.
