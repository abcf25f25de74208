VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN placed_spares_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
COMPONENTS 7 ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 960 3780 ) N ;
    - spare_0_0 sg13g2_inv_2 + PLACED ( 9600 3780 ) N ;
    - spare_0_1 sg13g2_nand2_2 + PLACED ( 19200 3780 ) N ;
    - spare_0_2 sg13g2_inv_2 + PLACED ( 28800 3780 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 9600 7560 ) FS ;
    - spare_0_tie_1 sg13g2_tielo + PLACED ( 19200 7560 ) FS ;
    - spare_0_tie_2 sg13g2_tielo + PLACED ( 28800 7560 ) FS ;
END COMPONENTS
PINS 3 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 20000 ) E ;
    - b + NET b + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 24000 ) E ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 100800 20000 ) W ;
END PINS
NETS 8 ;
    - a ( PIN a ) ( spare_0_1 A ) + USE SIGNAL ;
    - b ( PIN b ) ( spare_0_1 B ) + USE SIGNAL ;
    - n1 ( spare_0_1 Y ) ( _00001_ A ) + USE SIGNAL ;
    - q ( _00001_ Y ) ( PIN q ) + USE SIGNAL ;
    - spare_0_tie_0_net ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) + USE SIGNAL ;
    - spare_0_tie_1_net ( spare_0_tie_1 L_LO ) ( _00001_ B ) + USE SIGNAL ;
    - spare_0_tie_2_net ( spare_0_tie_2 L_LO ) ( spare_0_2 A ) + USE SIGNAL ;
    - spare_0_2_y ( spare_0_2 Y ) + USE SIGNAL ;
END NETS
END DESIGN
