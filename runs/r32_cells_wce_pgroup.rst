Placed cells of wce_pgroup
==========================

Layout ``build/wce_pgroup/6_final.def``.

The total counts every component except fill, decap, taps and macros, as
sign-off's placed_cells and cell_area_um2 do.

===================  ======  ==========
Function             Cells   Area (um2)
===================  ======  ==========
logic                 4,253   39,867.81
scan flops            3,537  224,985.60
scan lockup latches       0        0.00
clock tree              634   18,771.78
reset tree              521   12,332.48
scan-enable tree        659   14,165.02
hold                    582    7,059.83
repair buffers        2,002   18,240.16
port buffers            530    4,548.70
ties                  1,124    8,157.54
antenna cells            22      119.75
spares                    0        0.00
no load                   2       14.52
unclassified              0        0.00
===================  ======  ==========
placed cells         13,866  348,263.19
===================  ======  ==========

Counted apart:

======  ======  ==========
Kind    Cells   Area (um2)
======  ======  ==========
fill    51,855  653,058.81
decap        0        0.00
taps         0        0.00
macros       4  372,722.14
======  ======  ==========

By source:

================  ===================================  =====  ==========
Function          Source                               Cells  Area (um2)
================  ===================================  =====  ==========
logic             synthesis gates                      3,595   36,175.51
logic             synthesis inverters                    658    3,692.30
scan flops        sg13g2_sdfrbpq_1                     3,332  211,595.33
scan flops        sg13g2_sdfrbpq_2                       205   13,390.27
clock tree        RAM clock leaf buffers                   4       94.35
clock tree        clock gates                             16      493.52
clock tree        forwarded clock taps                     1       23.59
clock tree        tree builder buffers                   613   18,160.33
reset tree        tree builder buffers                   521   12,332.48
scan-enable tree  repair buffers                         416    9,756.03
scan-enable tree  repair inverters                       243    4,408.99
hold              hold repair, buffers                   255    1,865.20
hold              hold repair, delay cells               327    5,194.63
repair buffers    fanout buffers                          50      377.40
repair buffers    load_slew buffers                      283    3,265.92
repair buffers    load_slew delay cells                    2       30.84
repair buffers    rebuffer buffers                       540    4,633.98
repair buffers    rebuffer delay cells                    13      197.77
repair buffers    rebuffer inverters                   1,114    9,734.26
port buffers      input buffers                          182    1,634.77
port buffers      input buffers, sized to delay cells      8      116.12
port buffers      output buffers                         340    2,797.80
ties              added by repair beside their loads     840    6,096.38
ties              split from buffered tie nets           284    2,061.16
antenna cells     diodes of antenna repair                22      119.75
no load           sg13g2_buf_1                             2       14.52
================  ===================================  =====  ==========

Cells whose outputs reach no pin:

- _09298_ sg13g2_buf_1
- output4455 sg13g2_buf_1
