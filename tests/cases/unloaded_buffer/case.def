VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN unloaded_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100800 37800 ) ;
COMPONENTS 8 ;
    - input1 sg13g2_buf_1 + PLACED ( 960 3780 ) N ;
    - _00001_ sg13g2_nand2_1 + PLACED ( 9600 3780 ) N ;
    - _00002_ sg13g2_buf_1 + PLACED ( 19200 3780 ) N ;
    - _00003_ sg13g2_buf_1 + PLACED ( 28800 3780 ) N ;
    - spare_0_0 sg13g2_inv_2 + FIXED ( 38400 3780 ) N ;
    - spare_0_tie_0 sg13g2_tielo + FIXED ( 40320 3780 ) N ;
    - ANTENNA_1 sg13g2_antennanp + PLACED ( 48000 3780 ) N ;
    - FILLER_0_0 sg13g2_fill_2 + PLACED ( 57600 3780 ) N ;
END COMPONENTS
PINS 2 ;
    - a + NET a + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 0 20000 ) E ;
    - y + NET y + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 100800 20000 ) W ;
END PINS
NETS 6 ;
    - a ( PIN a ) ( input1 A ) + USE SIGNAL ;
    - net1 ( input1 X ) ( _00001_ A ) ( _00001_ B ) ( _00002_ A ) + USE SIGNAL ;
    - y ( _00001_ Y ) ( PIN y ) + USE SIGNAL ;
    - _00010_ ( _00002_ X ) ( _00003_ A ) + USE SIGNAL ;
    - _00011_ ( _00003_ X ) ( ANTENNA_1 A ) + USE SIGNAL ;
    - spare_0_tie_0_net ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
