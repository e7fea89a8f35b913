VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rwp_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 568080 386640 ) ;
COMPONENTS 10 ;
    - u_slice0 rwp_slice + FIXED ( 2160 235440 ) N ;
    - u_pred rwp_pred + FIXED ( 236160 235440 ) N ;
    - u_slice1 rwp_slice + FIXED ( 348840 235440 ) N ;
    - u_slice2 rwp_slice + FIXED ( 38880 2160 ) FS ;
    - u_slice3 rwp_slice + FIXED ( 278640 2160 ) FS ;
    - u_hub_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 262440 75600 ) N ;
    - u_spine_0 DFFHQNx1_ASAP7_75t_R + PLACED ( 100440 190080 ) N ;
    - u_spine_1 DFFHQNx1_ASAP7_75t_R + PLACED ( 240840 190080 ) N ;
    - u_spine_2 DFFHQNx1_ASAP7_75t_R + PLACED ( 300240 190080 ) N ;
    - u_spine_3 DFFHQNx1_ASAP7_75t_R + PLACED ( 400680 190080 ) N ;
END COMPONENTS
END DESIGN
