VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN wce_pgroup ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 870240 1428840 ) ;
COMPONENTS 7 ;
    - ram0 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 272800 839160 ) N ;
    - ram1 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 272800 957940 ) FS ;
    - ram2 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 272800 1144760 ) N ;
    - ram3 RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 272800 1263540 ) N ;
    - flop0 sg13g2_sdfrbpq_1 + PLACED ( 10000 3780 ) N ;
    - flop1 sg13g2_sdfrbpq_1 + PLACED ( 20000 3780 ) N ;
    - flop2 sg13g2_dfrbpq_1 + PLACED ( 30000 3780 ) N ;
END COMPONENTS
PINS 4 ;
    - pe_drv_fire[0] + NET pe_drv_fire[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -140 0 ) ( 140 400 ) + PLACED ( 1000 1428840 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 30000 1428840 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal3 ( -140 0 ) ( 140 400 ) + PLACED ( 40000 1428840 ) S ;
    - tbl_ack + NET tbl_ack + DIRECTION OUTPUT + USE SIGNAL
      + LAYER TopMetal2 ( -140 0 ) ( 140 400 ) + PLACED ( 50000 1428840 ) S ;
END PINS
NETS 2 ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - chain0 ( flop0 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
