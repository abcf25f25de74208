VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spare_access_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 15120 ) ;
ROW ROW_0 CoreSite 0 3780 N DO 100 BY 1 STEP 480 0 ;
TRACKS X 480 DO 99 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 99 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 99 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 35 STEP 420 LAYER Metal3 ;
COMPONENTS 3 ;
    - spare_0_0 sg13g2_inv_2 + PLACED ( 9600 3780 ) N ;
    - spare_0_1 sg13g2_mux2_9 + PLACED ( 19200 3780 ) N ;
    - spare_0_tie_0 sg13g2_tielo + PLACED ( 4800 3780 ) N ;
END COMPONENTS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 1 ;
    - spare_0_tie_0_net ( spare_0_tie_0 L_LO ) ( spare_0_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
