VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_cells_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
COMPONENTS 13 ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 960 3780 ) N ;
    - _00002_ sg13g2_tiehi + PLACED ( 4800 3780 ) N ;
    - u_reg\[0\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 9600 3780 ) N ;
    - u_reg\[1\]$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 28800 3780 ) N ;
    - u_hold$_DFF_PP0_ sg13g2_dfrbpq_1 + PLACED ( 48000 3780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + PLACED ( 960 7560 ) FS ;
    - clkbuf_1_clk sg13g2_buf_8 + PLACED ( 9600 7560 ) FS ;
    - eco_patch_1 sg13g2_buf_2 + PLACED ( 19200 7560 ) FS ;
    - hold7 sg13g2_dlygate4sd3_1 + PLACED ( 28800 7560 ) FS ;
    - clkbuf_2_clk sg13g2_buf_8 + PLACED ( 38400 7560 ) FS ;
    - fanout9 sg13g2_buf_4 + PLACED ( 960 11340 ) N ;
    - rebuffer4 sg13g2_buf_2 + PLACED ( 9600 11340 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 48000 7560 ) FS ;
END COMPONENTS
PINS 5 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 20000 ) E ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 24000 ) E ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 28000 ) E ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 32000 ) E ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 100800 20000 ) W ;
END PINS
NETS 13 ;
    - clk ( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK ;
    - clknet_0_clk ( clkbuf_0_clk X ) ( clkbuf_1_clk A ) ( clkbuf_2_clk A ) + USE CLOCK ;
    - clknet_2_clk ( clkbuf_2_clk X ) ( u_reg\[0\]$_DFF_PP0_ CLK ) + USE CLOCK ;
    - clknet_1_clk ( clkbuf_1_clk X ) ( u_reg\[1\]$_DFF_PP0_ CLK ) ( u_hold$_DFF_PP0_ CLK ) ( _00001_ B ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( rebuffer4 A ) + USE SIGNAL ;
    - rst_n_buffered ( rebuffer4 X ) ( u_reg\[0\]$_DFF_PP0_ RESET_B ) ( u_reg\[1\]$_DFF_PP0_ RESET_B ) ( u_hold$_DFF_PP0_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( fanout9 A ) + USE SIGNAL ;
    - scan_en_buffered ( fanout9 X ) ( u_reg\[0\]$_DFF_PP0_ SCE ) ( u_reg\[1\]$_DFF_PP0_ SCE ) + USE SIGNAL ;
    - a ( PIN a ) ( _00001_ A ) ( u_reg\[0\]$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - n1 ( _00001_ Y ) ( eco_patch_1 A ) + USE SIGNAL ;
    - n2 ( eco_patch_1 X ) ( hold7 A ) + USE SIGNAL ;
    - n3 ( hold7 X ) ( u_reg\[0\]$_DFF_PP0_ D ) ( u_reg\[1\]$_DFF_PP0_ D ) ( u_hold$_DFF_PP0_ D ) + USE SIGNAL ;
    - q ( u_reg\[1\]$_DFF_PP0_ Q ) ( u_reg\[1\]$_DFF_PP0_ SCD ) ( PIN q ) ( _00002_ L_HI ) + USE SIGNAL ;
END NETS
END DESIGN
