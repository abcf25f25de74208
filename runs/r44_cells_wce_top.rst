Placed cells of wce_top
=======================

Layout ``build/wce_top/6_final.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

======================  ======  ==========
Function                Cells   Area (um2)
======================  ======  ==========
logic                    5,841   52,583.13
scan flops               2,844  181,146.07
scan lockup latches          3       87.09
registers without scan       2       97.98
clock tree               1,045   25,182.06
reset tree                 648    5,813.34
scan-enable tree           754    7,820.06
hold                     2,087   17,982.52
repair buffers           2,911   25,127.63
port buffers             1,487   12,684.47
ties                       111      805.59
antenna cells            2,192   11,931.49
spares                   2,076   21,707.48
no load                      0        0.00
unclassified                 0        0.00
======================  ======  ==========
placed cells            22,001  362,968.91
======================  ======  ==========

Counted apart:

======  ======  ============
Kind    Cells   Area (um2)
======  ======  ============
fill    80,683  1,007,412.94
decap        0          0.00
taps         0          0.00
macros       6  6,133,843.53
======  ======  ============

By source:

======================  =========================================================  =====  ==========
Function                Source                                                     Cells  Area (um2)
======================  =========================================================  =====  ==========
logic                   gates remapped by timing repair                                6       54.43
logic                   synthesis gates                                            5,395   50,052.04
logic                   synthesis inverters                                          440    2,476.66
scan flops              sg13g2_sdfrbpq_1                                           2,546  161,681.18
scan flops              sg13g2_sdfrbpq_2                                             298   19,464.88
scan lockup latches     sg13g2_dllrq_1                                                 3       87.09
registers without scan  engine reset synchronizer stages at the clock root             2       97.98
clock tree              balance delay cells                                          229    3,111.70
clock tree              clock gates                                                   73    2,251.67
clock tree              clock muxes                                                    4       79.83
clock tree              clock taps of placed buffers                                  10      235.87
clock tree              forwarded clock taps                                           1       45.36
clock tree              root buffer and inverter of the engine reset synchronizer      2       16.33
clock tree              tree builder buffers                                         704   18,552.24
clock tree              trunk and H tree of placed buffers                            22      889.06
reset tree              repair buffers                                               646    5,800.64
reset tree              repair inverters                                               2       12.70
scan-enable tree        repair buffers                                               467    5,374.25
scan-enable tree        repair inverters                                             287    2,445.81
hold                    hold repair, buffers                                       1,752   12,825.99
hold                    hold repair, delay cells                                     335    5,156.52
repair buffers          fanout buffers                                               108      796.52
repair buffers          load_slew buffers                                            351    4,015.27
repair buffers          max_cap buffers                                               17      150.60
repair buffers          max_length buffers                                             1        7.26
repair buffers          rebuffer buffers                                           1,362   12,031.29
repair buffers          rebuffer delay cells                                          32      491.70
repair buffers          rebuffer inverters                                         1,038    7,620.48
repair buffers          wire buffers                                                   2       14.52
port buffers            buffers placed by hand at ports                                2       47.17
port buffers            input buffers                                                335    3,040.93
port buffers            input buffers, sized to delay cells                           67    1,026.95
port buffers            output buffers                                               990    7,195.91
port buffers            output buffers, sized to delay cells                          93    1,373.50
ties                    reset ties of lockup latches                                   3       21.77
ties                    split from buffered tie nets                                 108      783.82
antenna cells           diodes at block pins, routing stage                        2,192   11,931.49
spares                  sg13g2_a21oi_2                                                96    1,393.46
spares                  sg13g2_buf_4                                                 154    2,235.34
spares                  sg13g2_inv_2                                                 250    1,814.40
spares                  sg13g2_mux2_2                                                 48      958.00
spares                  sg13g2_nand2_2                                               221    2,405.89
spares                  sg13g2_nor2_2                                                173    1,883.35
spares                  sg13g2_o21ai_1                                                48      435.46
spares                  sg13g2_sdfrbpq_1                                              48    3,048.19
spares                  sg13g2_tielo                                               1,038    7,533.39
======================  =========================================================  =====  ==========

Spare cells, in 77 islands, and those that each release used:

================  ======  =====
Cell              Placed  Free
================  ======  =====
sg13g2_a21oi_2        96     96
sg13g2_buf_4         154    154
sg13g2_inv_2         250    250
sg13g2_mux2_2         48     48
sg13g2_nand2_2       221    221
sg13g2_nor2_2        173    173
sg13g2_o21ai_1        48     48
sg13g2_sdfrbpq_1      48     48
spare cells        1,038  1,038
================  ======  =====

The islands' tie cells (1,038 sg13g2_tielo) are counted with the spares above and not here.
