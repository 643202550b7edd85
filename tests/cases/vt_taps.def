VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_taps ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 5000 ) ;
COMPONENTS 24 ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - u_inv1 INVx1_ASAP7_75t_SL + PLACED ( 1500 270 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_SL + PLACED ( 2000 270 ) N ;
    - u_inv2 INVx1_ASAP7_75t_L + PLACED ( 2500 270 ) N ;
    - u_inv3 INVx1_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 3500 270 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 4000 270 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 4000 540 ) FS ;
    - u_or0 OR2x2_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - u_icg0 ICGx1_ASAP7_75t_R + PLACED ( 5500 540 ) FS ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_L + FIXED ( 0 540 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_L + FIXED ( 0 810 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_L + FIXED ( 0 1080 ) FS ;
    - TAP_4 TAPCELL_ASAP7_75t_L + FIXED ( 0 1350 ) N ;
    - TAP_5 TAPCELL_ASAP7_75t_L + FIXED ( 9000 270 ) N ;
    - TAP_6 TAPCELL_ASAP7_75t_L + FIXED ( 9000 540 ) FS ;
    - TAP_7 TAPCELL_ASAP7_75t_L + FIXED ( 9000 810 ) N ;
    - TAP_8 TAPCELL_ASAP7_75t_L + FIXED ( 9000 1080 ) FS ;
    - TAP_9 TAPCELL_ASAP7_75t_L + FIXED ( 9000 1350 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 6000 270 ) N ;
    - FILLER_1 FILLER_ASAP7_75t_L + PLACED ( 6054 270 ) N ;
    - DECAP_0 DECAPx4_ASAP7_75t_L + PLACED ( 6500 270 ) N ;
    - DECAP_1 DECAPx10_ASAP7_75t_L + PLACED ( 7000 270 ) N ;
END COMPONENTS
END DESIGN
