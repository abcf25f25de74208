r28 Metal-only ECO of release 1.2 on the 1.1 top
=================================================

Run r28 laid the 1.2 fix onto the released 1.1 top (``make release-1.1``,
equal to run r21's files) from its spare cells, with ``flow/eco_metal.tcl``
and the spare scripts that ``scripts/eco_spares.py`` derived. Every stage run
kept every cell and fill cell in place and left every other net's wiring as
it was (``make metal-diff``). The patched netlist of each script was proved
equal to the 1.2 RTL before its layout (``make eco-spares-equiv``). The ECO
did not close: the best layout still misses the slew limit of the functional
constraints (1.0 ns) at 36 pins and setup at the slow corner by 0.220 ns.

The runs, in order (slow corner, functional mode, the stage's own timing on
sign-off's extraction; fast-corner setup +2.886 ns and hold +0.096 ns in
every run that routed)::

   script                                    top layer  result
   first fix, 43 spares                      Metal3     DRT-0073: output of spare_10_8 (mux2_2) shut in
   the same, spare_10_8 left out             Metal3     DRT-0073: output of spare_5_8 (mux2_2) shut in
   final RTL, 46 spares, 6 buffers           Metal3     routed clean; setup -1.863 ns, 55 slew pins
   the same                                  Metal4     setup -1.742 ns, 48 slew pins
   gates placed by output cone               Metal4     setup -0.364 ns, 48 slew pins (worst 3.38 ns)
   8 buffers near the weakest drivers        Metal5     setup -0.213 ns, 38 slew pins (worst 1.59 ns)
   islands of the patch only, 3 buffers      Metal5     setup -0.220 ns, 36 slew pins (worst 1.58 ns)
   12 inverting spares as repeaters          Metal5     setup -4.826 ns, 70 slew pins
   3 inverting spares as repeaters           Metal5     setup -3.270 ns, 71 slew pins

The two multiplexer outputs were shut in by the held wiring of release 1.1,
so ``eco/release-1.2/spares_avoid.txt`` leaves every spare multiplexer out.
With the changed nets on Metal1 to Metal3 the router laid the branches
round the held wiring at about twice their Manhattan length (11,977 um on
Metal2 and 15,998 um on Metal3 for the changed nets), and the 55 slew pins
were on those long branches; Metal4, then Metal5, were opened on that
evidence. The committed setting is Metal5 (``metal_top_layer`` in
``flow/wce_top.cfg.tcl``), the best of the runs.

The cause of what is left is the logic the fix needs against the places of
the spares. The patch is 36 gates (``sg13g2_inv_2``, ``nand2_2``,
``nor2_2`` and ``a21oi_2``), two flip-flops, two tied spares holding their
reset pins and three buffers, so it takes six islands (3, 4, 5, 9, 10 and
11), 130 to 550 um from the APB logic around (2070, 1560) um. The nets
that it reads are driven by single-strength cells of the released top: the
state decode ``_00532_`` (``sg13g2_nor2_1``) reaches 1.58 ns at its six
old loads once it also feeds two gates of island 9, and the worst setup
path runs from ``apb_psel`` through the decode and four spare gates in
three islands to ``u_apb.pslverr``. Buffers near a weak driver helped
(setup from -0.364 to -0.213 ns), but each island holds one buffer and
only islands 4 and 10 lie near enough. Inverting spares as repeaters in
those islands pushed the logic out to islands 2, 7, 8 and 12 and made
timing worse.

The last layout, made again with the stage's eight threads, is the one
that sign-off judged in run r29. Its changes by layer (``make
metal-diff``)::

   layer        added (um)  removed (um)
   Metal1          2243.45          0.00
   Metal2          5604.45        369.54
   Metal3          3961.92        538.26
   Metal4          3476.89        484.68
   Metal5          7493.29        305.28
   TopMetal1          0.00          0.00

   cut layer    vias added  vias removed
   Via1                302           140
   Via2                431           128
   Via3                266            15
   Via4                180             3
   TopVia1               0             0

   metal diff: PASS (107 nets differ, all in the changed set of 107)

Not run: a layout with the flip-flops and their logic moved away from the
islands nearest the APB logic, and a mapping that weighs each gate's
arrival time.
