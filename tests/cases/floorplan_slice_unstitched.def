VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qau_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42000 22000 ) ;
ROW ROW_0 core 1000 1000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_1 core 1000 2000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_2 core 1000 3000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_3 core 1000 4000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_4 core 1000 5000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_5 core 1000 6000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_6 core 1000 7000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_7 core 1000 8000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_8 core 1000 9000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_9 core 1000 10000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_10 core 1000 11000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_11 core 1000 12000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_12 core 1000 13000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_13 core 1000 14000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_14 core 1000 15000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_15 core 1000 16000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_16 core 1000 17000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_17 core 1000 18000 FS DO 40 BY 1 STEP 1000 0 ;
ROW ROW_18 core 1000 19000 N DO 40 BY 1 STEP 1000 0 ;
ROW ROW_19 core 1000 20000 FS DO 40 BY 1 STEP 1000 0 ;
COMPONENTS 11 ;
    - u_store0 test_store + FIXED ( 1000 7000 ) FN ;
    - u_bank0 test_bank + FIXED ( 10000 13000 ) FN ;
    - u_bank1 test_bank + FIXED ( 15000 13000 ) N ;
    - u_bank2 test_bank + FIXED ( 10000 1000 ) S ;
    - u_bank3 test_bank + FIXED ( 15000 1000 ) FS ;
    - u_core.state\[0\]$_DFF_P_ test_flop + PLACED ( 25000 10000 ) N ;
    - u_core.state\[1\]$_DFF_P_ test_flop + PLACED ( 27000 10000 ) N ;
    - u_core.state\[2\]$_DFF_P_ test_flop + PLACED ( 29000 10000 ) N ;
    - u_core.state\[3\]$_DFF_P_ test_flop + PLACED ( 31000 10000 ) N ;
    - output_buffer3 test_buffer + PLACED ( 33000 10000 ) N ;
    - input_buffer test_buffer + PLACED ( 3000 17000 ) N ;
END COMPONENTS
PINS 15 ;
    - fb_valid + NET fb_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 15000 ) N ;
    - al_valid + NET al_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 15000 ) N ;
    - bc_valid + NET bc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 25000 0 ) N ;
    - st_valid + NET st_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 27000 0 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 21000 0 ) N ;
    - core_rst + NET core_rst + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 23000 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -18 -18 ) ( 18 18 )
        + PLACED ( 19000 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6000 ) N ;
END PINS
NETS 13 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_core.state\[0\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[0] ( u_core.state\[0\]$_DFF_P_ QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_core.state\[1\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[1] ( u_core.state\[1\]$_DFF_P_ QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( u_core.state\[2\]$_DFF_P_ QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_core.state\[3\]$_DFF_P_ SI ) + USE SIGNAL ;
    - state_3 ( u_core.state\[3\]$_DFF_P_ QN ) ( output_buffer3 A ) + USE SIGNAL ;
    - scan_out[3] ( output_buffer3 Y ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_core.state\[0\]$_DFF_P_ CLK ) ( u_core.state\[1\]$_DFF_P_ CLK ) ( u_core.state\[2\]$_DFF_P_ CLK ) ( u_core.state\[3\]$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_core.state\[0\]$_DFF_P_ SE ) ( u_core.state\[1\]$_DFF_P_ SE ) ( u_core.state\[2\]$_DFF_P_ SE ) ( u_core.state\[3\]$_DFF_P_ SE ) + USE SIGNAL ;
    - fb_valid ( PIN fb_valid ) ( input_buffer A ) + USE SIGNAL ;
    - fb_valid_buffered ( input_buffer Y ) ( u_core.state\[0\]$_DFF_P_ D ) + USE SIGNAL ;
END NETS
END DESIGN
