Placed cells of wce_top
=======================

Layout ``build/wce_top/6_final.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

===================  ======  ==========
Function             Cells   Area (um2)
===================  ======  ==========
logic                 5,873   52,773.64
scan flops            2,845  181,195.06
scan lockup latches       3       87.09
clock tree            1,070   25,936.85
reset tree              517    4,262.03
scan-enable tree        664    6,751.38
hold                  2,062   19,555.60
repair buffers        2,790   24,407.31
port buffers          1,487   11,871.62
ties                    101      733.02
antenna cells         2,188   11,909.72
spares                2,148   22,480.42
no load                   0        0.00
unclassified              0        0.00
===================  ======  ==========
placed cells         21,748  361,963.73
===================  ======  ==========

Counted apart:

======  ======  ============
Kind    Cells   Area (um2)
======  ======  ============
fill    81,382  1,008,418.12
decap        0          0.00
taps         0          0.00
macros       6  6,133,843.53
======  ======  ============

By source:

===================  ====================================  =====  ==========
Function             Source                                Cells  Area (um2)
===================  ====================================  =====  ==========
logic                gates remapped by timing repair          17      119.75
logic                synthesis buffers                         1        9.07
logic                synthesis gates                       5,392   50,075.63
logic                synthesis inverters                     463    2,569.19
scan flops           sg13g2_sdfrbpq_1                      2,555  162,252.72
scan flops           sg13g2_sdfrbpq_2                        290   18,942.34
scan lockup latches  sg13g2_dllrq_1                            3       87.09
clock tree           balance delay cells                     255    3,581.63
clock tree           clock gates                              73    2,251.67
clock tree           clock muxes                               4       79.83
clock tree           clock taps of placed buffers             10      235.87
clock tree           forwarded clock taps                      1       23.59
clock tree           tree builder buffers                    705   18,875.20
clock tree           trunk and H tree of placed buffers       22      889.06
reset tree           repair buffers                          517    4,262.03
scan-enable tree     repair buffers                          463    5,147.45
scan-enable tree     repair delay cells                        3       47.17
scan-enable tree     repair inverters                        198    1,556.76
hold                 hold repair, buffers                  1,510   11,073.28
hold                 hold repair, delay cells                552    8,482.32
repair buffers       fanout buffers                           94      693.10
repair buffers       load_slew buffers                       409    4,497.90
repair buffers       load_slew delay cells                     5       76.20
repair buffers       max_cap buffers                          17      152.41
repair buffers       max_length buffers                        6       85.28
repair buffers       rebuffer buffers                      1,392   12,256.27
repair buffers       rebuffer delay cells                     55      849.14
repair buffers       rebuffer inverters                      811    5,789.75
repair buffers       wire buffers                              1        7.26
port buffers         buffers placed by hand at ports           2       47.17
port buffers         input buffers                           384    3,596.14
port buffers         input buffers, sized to delay cells      18      290.30
port buffers         output buffers                        1,076    7,834.58
port buffers         output buffers, sized to delay cells      7      103.42
ties                 reset ties of lockup latches              3       21.77
ties                 split from buffered tie nets             98      711.24
antenna cells        diodes at block pins, routing stage   2,188   11,909.72
spares               sg13g2_a21oi_2                          100    1,451.52
spares               sg13g2_buf_4                            158    2,293.40
spares               sg13g2_inv_2                            258    1,872.46
spares               sg13g2_mux2_2                            50      997.92
spares               sg13g2_nand2_2                          229    2,492.99
spares               sg13g2_nor2_2                           179    1,948.67
spares               sg13g2_o21ai_1                           50      453.60
spares               sg13g2_sdfrbpq_1                         50    3,175.20
spares               sg13g2_tielo                          1,074    7,794.66
===================  ====================================  =====  ==========

Spare cells, in 79 islands, and those that each release used:

================  ======  =====
Cell              Placed  Free
================  ======  =====
sg13g2_a21oi_2       100    100
sg13g2_buf_4         158    158
sg13g2_inv_2         258    258
sg13g2_mux2_2         50     50
sg13g2_nand2_2       229    229
sg13g2_nor2_2        179    179
sg13g2_o21ai_1        50     50
sg13g2_sdfrbpq_1      50     50
spare cells        1,074  1,074
================  ======  =====

The islands' tie cells (1,074 sg13g2_tielo) are counted with the spares above and not here.
