VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rwp_pred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 6 ;
    - fast_0 INVx2_ASAP7_75t_SL + PLACED ( 1080 1080 ) N ;
    - fast_1 NAND2x1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - slow_0 INVx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - slow_1 NAND2x1_ASAP7_75t_L + PLACED ( 4320 1080 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - FILLER_0 FILLER_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
END COMPONENTS
END DESIGN
