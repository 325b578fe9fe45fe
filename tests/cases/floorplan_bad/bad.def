VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eddy_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1120320 1598940 ) ;
ROW ROW_0 CoreSite 7680 7560 N DO 2302 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 7680 1587600 FS DO 2302 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_ring0.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 7680 7560 ) W ;
    - u_ring1.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 300000 7560 ) N ;
    - u_state.u_mem RM_IHPSG13_1P_256x64_c2_bm_bist + FIXED ( 300000 240000 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 298080 7560 ) N ;
END COMPONENTS
PINS 2 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 1000 800000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1119960 1400000 ) N ;
END PINS
NETS 2 ;
    - clk ( PIN clk ) ( u_buf A ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) + USE SIGNAL ;
END NETS
END DESIGN
