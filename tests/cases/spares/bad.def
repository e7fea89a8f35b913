VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rwp_pred ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 20000 ) ;
COMPONENTS 11 ;
    - spare_0_invx1_0 INVx1_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
    - flop_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 3240 2430 ) N ;
    - flop_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 4536 2430 ) N ;
    - flop_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 5832 2430 ) N ;
    - flop_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 7128 2430 ) N ;
    - flop_4 DFFHQNx1_ASAP7_75t_R + PLACED ( 8424 2430 ) N ;
    - flop_5 DFFHQNx1_ASAP7_75t_R + PLACED ( 9720 2430 ) N ;
    - flop_6 DFFHQNx1_ASAP7_75t_R + PLACED ( 11016 2430 ) N ;
    - flop_7 DFFHQNx1_ASAP7_75t_R + PLACED ( 12312 2430 ) N ;
    - flop_8 DFFHQNx1_ASAP7_75t_R + PLACED ( 13608 2430 ) N ;
    - flop_far DFFHQNx1_ASAP7_75t_R + PLACED ( 60480 2430 ) N ;
END COMPONENTS
END DESIGN
