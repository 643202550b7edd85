VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN vt_good ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 20000 ) ;
COMPONENTS 14 ;
    - u_ram fakeram_256x128 + FIXED ( 20000 2000 ) N ;
    - u_regfile fakeregfile_128x64 + FIXED ( 30000 2000 ) FS ;
    - u_inv0 INVx1_ASAP7_75t_SL + PLACED ( 1000 270 ) N ;
    - u_nand0 NAND2xp5_ASAP7_75t_SL + PLACED ( 1500 270 ) N ;
    - u_inv1 INVx1_ASAP7_75t_L + PLACED ( 2000 270 ) N ;
    - u_inv2 INVx1_ASAP7_75t_L + PLACED ( 2500 270 ) N ;
    - u_and0 AND2x2_ASAP7_75t_L + PLACED ( 3000 270 ) N ;
    - u_flop0 SDFHx1_ASAP7_75t_L + PLACED ( 3500 270 ) N ;
    - u_flop1 SDFHx1_ASAP7_75t_L + PLACED ( 3500 540 ) FS ;
    - u_or0 OR2x2_ASAP7_75t_R + PLACED ( 4500 270 ) N ;
    - u_buf0 BUFx2_ASAP7_75t_R + PLACED ( 5000 270 ) N ;
    - u_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 5500 270 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_L + FIXED ( 0 270 ) N ;
    - FILLER_0 FILLERxp5_ASAP7_75t_R + PLACED ( 6000 270 ) N ;
END COMPONENTS
END DESIGN
