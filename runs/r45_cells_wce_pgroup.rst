Placed cells of wce_pgroup
==========================

Layout ``build/wce_pgroup/6_final.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

===================  ======  ==========
Function             Cells   Area (um2)
===================  ======  ==========
logic                 4,448   42,339.02
scan flops            3,539  225,252.32
scan lockup latches       0        0.00
clock tree              804   16,688.85
reset tree              497   11,831.70
scan-enable tree        665   14,330.13
hold                    661    8,270.04
repair buffers        2,228   20,597.07
port buffers            537    4,929.72
ties                    185    1,342.66
antenna cells            22      119.75
spares                1,872   20,096.29
no load                   0        0.00
unclassified              0        0.00
===================  ======  ==========
placed cells         15,458  365,797.56
===================  ======  ==========

Counted apart:

======  ======  ==========
Kind    Cells   Area (um2)
======  ======  ==========
fill    51,773  635,524.44
decap        0        0.00
taps         0        0.00
macros       4  372,722.14
======  ======  ==========

By source:

================  ===================================  =====  ==========
Function          Source                               Cells  Area (um2)
================  ===================================  =====  ==========
logic             gates remapped by timing repair         20      197.77
logic             synthesis gates                      3,743   38,383.63
logic             synthesis inverters                    685    3,757.62
scan flops        sg13g2_sdfrbpq_1                     3,257  206,832.53
scan flops        sg13g2_sdfrbpq_2                       282   18,419.79
clock tree        RAM clock leaf buffers                   4       94.35
clock tree        clock gates                             34    1,048.72
clock tree        forwarded clock taps                     1       14.52
clock tree        tree builder buffers                   765   15,531.26
reset tree        tree builder buffers                   497   11,831.70
scan-enable tree  repair buffers                         428   10,030.00
scan-enable tree  repair inverters                       237    4,300.13
hold              hold repair, buffers                   263    1,935.96
hold              hold repair, delay cells               398    6,334.07
repair buffers    fanout buffers                          91      758.42
repair buffers    load_slew buffers                      251    2,892.15
repair buffers    load_slew delay cells                    7      103.42
repair buffers    rebuffer buffers                       740    6,510.07
repair buffers    rebuffer delay cells                    17      263.09
repair buffers    rebuffer inverters                   1,122   10,069.92
port buffers      buffers placed by hand at ports          1       23.59
port buffers      input buffers                          163    1,482.36
port buffers      input buffers, sized to delay cells     33      529.80
port buffers      output buffers                         340    2,893.97
ties              split from buffered tie nets           185    1,342.66
antenna cells     diodes of antenna repair                22      119.75
spares            sg13g2_a21oi_2                         104    1,509.58
spares            sg13g2_buf_4                           104    1,509.58
spares            sg13g2_inv_2                           208    1,509.58
spares            sg13g2_mux2_2                           52    1,037.84
spares            sg13g2_nand2_2                         208    2,264.37
spares            sg13g2_nor2_2                          156    1,698.28
spares            sg13g2_o21ai_1                          52      471.74
spares            sg13g2_sdfrbpq_1                        52    3,302.21
spares            sg13g2_tielo                           936    6,793.11
================  ===================================  =====  ==========

Spare cells, in 52 islands, and those that each release used:

================  ======  ====
Cell              Placed  Free
================  ======  ====
sg13g2_a21oi_2       104   104
sg13g2_buf_4         104   104
sg13g2_inv_2         208   208
sg13g2_mux2_2         52    52
sg13g2_nand2_2       208   208
sg13g2_nor2_2        156   156
sg13g2_o21ai_1        52    52
sg13g2_sdfrbpq_1      52    52
spare cells          936   936
================  ======  ====

The islands' tie cells (936 sg13g2_tielo) are counted with the spares above and not here.
