Placed cells of wce_top
=======================

Layout ``build/wce_top/6_final.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

===================  ======  ==========
Function             Cells   Area (um2)
===================  ======  ==========
logic                 5,838   52,604.90
scan flops            2,846  181,254.93
scan lockup latches       3       87.09
clock tree              948   23,980.92
reset tree              543    4,839.00
scan-enable tree        624    6,769.53
hold                  1,571   13,965.44
repair buffers        2,769   24,824.62
port buffers          1,488   11,993.18
ties                    108      783.82
antenna cells         2,180   11,866.18
spares                2,112   22,093.95
no load                   0        0.00
unclassified              0        0.00
===================  ======  ==========
placed cells         21,030  355,063.56
===================  ======  ==========

Counted apart:

======  ======  ============
Kind    Cells   Area (um2)
======  ======  ============
fill    81,975  1,015,318.28
decap        0          0.00
taps         0          0.00
macros       6  6,133,843.53
======  ======  ============

By source:

===================  =========================================================================  =====  ==========
Function             Source                                                                     Cells  Area (um2)
===================  =========================================================================  =====  ==========
logic                gates remapped by timing repair                                                5       50.80
logic                synthesis gates                                                            5,394   50,066.55
logic                synthesis inverters                                                          439    2,487.54
scan flops           sg13g2_sdfrbpq_1                                                           2,558  162,443.23
scan flops           sg13g2_sdfrbpq_2                                                             288   18,811.70
scan lockup latches  sg13g2_dllrq_1                                                                 3       87.09
clock tree           balance delay cells                                                          182    2,801.43
clock tree           clock gates                                                                   73    2,251.67
clock tree           clock muxes                                                                    4       79.83
clock tree           clock taps of placed buffers                                                  10      235.87
clock tree           forwarded clock taps                                                           1        9.07
clock tree           root buffer and inverter of the engine reset synchronizer                      2       16.33
clock tree           tree builder buffers                                                         654   17,697.66
clock tree           trunk and H tree of placed buffers                                            22      889.06
reset tree           repair buffers                                                               543    4,839.00
scan-enable tree     repair buffers                                                               595    6,477.41
scan-enable tree     repair inverters                                                              29      292.12
hold                 hold repair, buffers                                                       1,258    9,202.64
hold                 hold repair, delay cells                                                     313    4,762.80
repair buffers       fanout buffers                                                                80      602.38
repair buffers       load_slew buffers                                                            426    4,713.81
repair buffers       load_slew delay cells                                                          7      101.61
repair buffers       max_cap buffers                                                               17      150.60
repair buffers       rebuffer buffers                                                           1,484   13,256.01
repair buffers       rebuffer delay cells                                                          51      778.38
repair buffers       rebuffer inverters                                                           704    5,221.84
port buffers         buffers placed by hand at ports                                                2       68.95
port buffers         input buffers                                                                349    3,133.47
port buffers         input buffers, sized to delay cells                                           54      872.73
port buffers         output buffers                                                             1,079    7,856.35
port buffers         output buffers, sized to delay cells                                           4       61.69
ties                 reset ties of lockup latches                                                   3       21.77
ties                 scan enables of falling-edge flops whose data and scan inputs are one net      1        7.26
ties                 split from buffered tie nets                                                 104      754.79
antenna cells        diodes at block pins, routing stage                                        2,180   11,866.18
spares               sg13g2_a21oi_2                                                                98    1,422.49
spares               sg13g2_buf_4                                                                 156    2,264.37
spares               sg13g2_inv_2                                                                 254    1,843.43
spares               sg13g2_mux2_2                                                                 49      977.96
spares               sg13g2_nand2_2                                                               225    2,449.44
spares               sg13g2_nor2_2                                                                176    1,916.01
spares               sg13g2_o21ai_1                                                                49      444.53
spares               sg13g2_sdfrbpq_1                                                              49    3,111.70
spares               sg13g2_tielo                                                               1,056    7,664.03
===================  =========================================================================  =====  ==========

Spare cells, in 78 islands, and those that each release used:

================  ======  =====
Cell              Placed  Free
================  ======  =====
sg13g2_a21oi_2        98     98
sg13g2_buf_4         156    156
sg13g2_inv_2         254    254
sg13g2_mux2_2         49     49
sg13g2_nand2_2       225    225
sg13g2_nor2_2        176    176
sg13g2_o21ai_1        49     49
sg13g2_sdfrbpq_1      49     49
spare cells        1,056  1,056
================  ======  =====

The islands' tie cells (1,056 sg13g2_tielo) are counted with the spares above and not here.
