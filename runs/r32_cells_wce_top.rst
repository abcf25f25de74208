Placed cells of wce_top
=======================

Layout ``build/wce_top/8_metal.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

===================  ======  ==========
Function             Cells   Area (um2)
===================  ======  ==========
logic                 6,002   54,103.59
scan flops            2,843  180,986.40
scan lockup latches       3       87.09
clock tree              997   23,077.35
reset tree              556    4,579.55
scan-enable tree        634    5,956.68
hold                  1,424   12,058.50
repair buffers        2,908   25,240.12
port buffers          1,487   11,947.82
ties                    667    4,840.82
antenna cells         2,202   11,985.93
spares                  418    4,929.72
no load                 104      943.49
unclassified              0        0.00
===================  ======  ==========
placed cells         20,245  340,737.06
===================  ======  ==========

Counted apart:

======  ======  ============
Kind    Cells   Area (um2)
======  ======  ============
fill    82,788  1,029,644.78
decap        0          0.00
taps         0          0.00
macros       6  6,133,843.53
======  ======  ============

By source:

===================  ====================================  =====  ==========
Function             Source                                Cells  Area (um2)
===================  ====================================  =====  ==========
logic                gates of the 1.1 ECO                    431    3,995.31
logic                gates remapped by timing repair          23      248.57
logic                synthesis buffers                         1        7.26
logic                synthesis gates                       5,176   47,807.63
logic                synthesis inverters                     371    2,044.83
scan flops           sg13g2_sdfrbpq_1                      2,598  164,983.39
scan flops           sg13g2_sdfrbpq_2                        245   16,003.01
scan lockup latches  sg13g2_dllrq_1                            3       87.09
clock tree           balance delay cells                     159    2,162.76
clock tree           clock gates                              73    2,251.67
clock tree           clock muxes                               4       79.83
clock tree           clock taps of placed buffers             10      235.87
clock tree           forwarded clock taps                      1       45.36
clock tree           tree builder buffers                    728   17,412.80
clock tree           trunk and H tree of placed buffers       22      889.06
reset tree           repair buffers                          556    4,579.55
scan-enable tree     repair buffers                          509    5,094.84
scan-enable tree     repair inverters                        125      861.84
hold                 hold repair, buffers                  1,213    8,827.06
hold                 hold repair, delay cells                211    3,231.45
repair buffers       fanout buffers                          122      914.46
repair buffers       load_slew buffers                       407    4,291.06
repair buffers       load_slew delay cells                     1       14.52
repair buffers       max_cap buffers                          21      181.44
repair buffers       rebuffer buffers                      1,314   11,459.75
repair buffers       rebuffer delay cells                     29      459.04
repair buffers       rebuffer inverters                    1,013    7,912.60
repair buffers       wire buffers                              1        7.26
port buffers         buffers placed by hand at ports           2       38.10
port buffers         input buffers                           338    3,071.78
port buffers         input buffers, sized to delay cells      64      932.60
port buffers         output buffers                        1,079    7,841.84
port buffers         output buffers, sized to delay cells      4       63.50
ties                 added by repair beside their loads      516    3,744.92
ties                 reset ties of lockup latches              3       21.77
ties                 split from buffered tie nets            148    1,074.12
antenna cells        diodes at block pins, routing stage   2,192   11,931.49
antenna cells        diodes of antenna repair                 10       54.43
spares               sg13g2_a21oi_2                           19      275.79
spares               sg13g2_buf_4                             19      275.79
spares               sg13g2_inv_2                             38      275.79
spares               sg13g2_mux2_2                            19      379.21
spares               sg13g2_nand2_2                           38      413.68
spares               sg13g2_nor2_2                            38      413.68
spares               sg13g2_o21ai_1                           19      172.37
spares               sg13g2_sdfrbpq_1                         19    1,206.58
spares               sg13g2_tielo                            209    1,516.84
no load              sg13g2_a21oi_1                            6       54.43
no load              sg13g2_a221oi_1                          15      217.73
no load              sg13g2_a22oi_1                            5       54.43
no load              sg13g2_and2_1                             1        9.07
no load              sg13g2_buf_1                             20      145.15
no load              sg13g2_inv_1                             13       70.76
no load              sg13g2_nand2_1                           14      101.61
no load              sg13g2_nand2b_1                           3       27.22
no load              sg13g2_nand3_1                            6       54.43
no load              sg13g2_nand3b_1                           3       38.10
no load              sg13g2_nand4_1                            4       43.55
no load              sg13g2_nor2_1                             3       21.77
no load              sg13g2_nor3_1                             3       27.22
no load              sg13g2_o21ai_1                            7       63.50
no load              sg13g2_or4_1                              1       14.52
===================  ====================================  =====  ==========

Spare cells, in 19 islands, and those that each release used:

================  ======  ===========  ===========  ====
Cell              Placed  Used by 1.1  Used by 1.2  Free
================  ======  ===========  ===========  ====
sg13g2_a21oi_2        19            0            6    13
sg13g2_buf_4          19            0            3    16
sg13g2_inv_2          38            0           11    27
sg13g2_mux2_2         19            0            0    19
sg13g2_nand2_2        38            0           10    28
sg13g2_nor2_2         38            0            9    29
sg13g2_o21ai_1        19            0            2    17
sg13g2_sdfrbpq_1      19            0            2    17
spare cells          209            0           43   166
================  ======  ===========  ===========  ====

The islands' tie cells (209 sg13g2_tielo) are counted with the spares above and not here.

Cells whose outputs reach no pin:

- _06833_ sg13g2_inv_1
- _06870_ sg13g2_a21oi_1
- _06878_ sg13g2_inv_1
- _06884_ sg13g2_nor2_1
- _07497_ sg13g2_a22oi_1
- _08141_ sg13g2_nand4_1
- _08142_ sg13g2_inv_1
- _08175_ sg13g2_nand4_1
- _08184_ sg13g2_nand4_1
- _08193_ sg13g2_nand2b_1
- _08212_ sg13g2_a21oi_1
- _08213_ sg13g2_nand2_1
- _08232_ sg13g2_o21ai_1
- _08237_ sg13g2_a21oi_1
- _08238_ sg13g2_nand2b_1
- _08245_ sg13g2_a21oi_1
- _08246_ sg13g2_nand2b_1
- _08268_ sg13g2_a21oi_1
- _08291_ sg13g2_nand2_1
- _08298_ sg13g2_nor3_1
- _08318_ sg13g2_nand2_1
- _08335_ sg13g2_nand3_1
- _08341_ sg13g2_nand2_1
- _08348_ sg13g2_nand3b_1
- _08360_ sg13g2_nand2_1
- _08370_ sg13g2_nand3_1
- _08374_ sg13g2_a221oi_1
- _08375_ sg13g2_inv_1
- _08379_ sg13g2_a221oi_1
- _08380_ sg13g2_inv_1
- _08384_ sg13g2_a221oi_1
- _08385_ sg13g2_inv_1
- _08469_ sg13g2_nand2_1
- _08475_ sg13g2_nand2_1
- _08483_ sg13g2_nand2_1
- _08488_ sg13g2_a22oi_1
- _08489_ sg13g2_inv_1
- _08524_ sg13g2_o21ai_1
- _08529_ sg13g2_o21ai_1
- _08536_ sg13g2_o21ai_1
- _08545_ sg13g2_a22oi_1
- _08546_ sg13g2_inv_1
- _08554_ sg13g2_o21ai_1
- _08577_ sg13g2_nand2_1
- _08601_ sg13g2_nand2_1
- _08611_ sg13g2_nand2_1
- _08619_ sg13g2_nand2_1
- _08627_ sg13g2_a221oi_1
- _08633_ sg13g2_a221oi_1
- _08640_ sg13g2_a221oi_1
- _08649_ sg13g2_a221oi_1
- _08655_ sg13g2_a221oi_1
- _08662_ sg13g2_a221oi_1
- _08669_ sg13g2_a221oi_1
- _08676_ sg13g2_a221oi_1
- _08682_ sg13g2_a221oi_1
- _08689_ sg13g2_a221oi_1
- _08695_ sg13g2_a221oi_1
- _08701_ sg13g2_a221oi_1
- _08739_ sg13g2_nand4_1
- _08745_ sg13g2_nor2_1
- _08759_ sg13g2_nand3_1
- _08764_ sg13g2_nand3_1
- _08772_ sg13g2_nand3_1
- _08786_ sg13g2_nand3_1
- _09052_ sg13g2_o21ai_1
- _09053_ sg13g2_and2_1
- _10144_ sg13g2_nand3b_1
- _10145_ sg13g2_inv_1
- _12782_ sg13g2_nand2_1
- _12783_ sg13g2_inv_1
- _12802_ sg13g2_a21oi_1
- _12810_ sg13g2_a22oi_1
- _12811_ sg13g2_nand3b_1
- _12814_ sg13g2_nor3_1
- _12816_ sg13g2_nor3_1
- _12836_ sg13g2_o21ai_1
- _12862_ sg13g2_or4_1
- _12872_ sg13g2_a22oi_1
- _12873_ sg13g2_inv_1
- _12877_ sg13g2_nor2_1
- _12890_ sg13g2_nand2_1
- _12915_ sg13g2_inv_1
- fanout10455 sg13g2_buf_1
- hold11358 sg13g2_buf_1
- hold11376 sg13g2_buf_1
- hold11391 sg13g2_buf_1
- hold11397 sg13g2_buf_1
- hold11401 sg13g2_buf_1
- output6077 sg13g2_buf_1
- rebuffer2032 sg13g2_buf_1
- rebuffer2033 sg13g2_buf_1
- rebuffer2039 sg13g2_buf_1
- rebuffer2096 sg13g2_buf_1
- rebuffer2097 sg13g2_buf_1
- rebuffer2321 sg13g2_buf_1
- rebuffer2499 sg13g2_buf_1
- rebuffer2501 sg13g2_buf_1
- rebuffer2505 sg13g2_buf_1
- rebuffer2507 sg13g2_buf_1
- rebuffer9625 sg13g2_inv_1
- rebuffer9717 sg13g2_buf_1
- rebuffer9718 sg13g2_buf_1
- rebuffer9719 sg13g2_buf_1
