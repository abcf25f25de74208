VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN reach_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 400000 ) ;
COMPONENTS 4 ;
    - clkbuf_leaf_0_pclk sg13g2_buf_8 + PLACED ( 100000 100000 ) N ;
    - near_0 sg13g2_sdfrbpq_1 + PLACED ( 110000 103780 ) N ;
    - near_1 sg13g2_sdfrbpq_1 + PLACED ( 130000 100000 ) N ;
    - far_0 sg13g2_sdfrbpq_1 + PLACED ( 300000 250000 ) N ;
END COMPONENTS
NETS 1 ;
    - clknet_leaf_0_pclk ( clkbuf_leaf_0_pclk X ) ( near_0 CLK ) ( near_1 CLK ) ( far_0 CLK ) + USE CLOCK ;
END NETS
END DESIGN
