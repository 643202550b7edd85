VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN qau_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 42000 176000 ) ;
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
COMPONENTS 14 ;
    - g_slice\[0\].u_slice qau_slice + FIXED ( 1000 11000 ) N ;
    - g_slice\[1\].u_slice qau_slice + FIXED ( 1000 33000 ) N ;
    - g_slice\[2\].u_slice qau_slice + FIXED ( 1000 55000 ) N ;
    - g_slice\[3\].u_slice qau_slice + FIXED ( 1000 77000 ) N ;
    - g_slice\[4\].u_slice qau_slice + FIXED ( 1000 99000 ) N ;
    - g_slice\[5\].u_slice qau_slice + FIXED ( 1000 121000 ) N ;
    - g_slice\[6\].u_slice qau_slice + FIXED ( 1000 143000 ) N ;
    - g_slice\[7\].u_slice qau_slice + FIXED ( 1000 165000 ) N ;
    - u_gcfg.chain_flop\[32\]$_DFF_P_ test_flop + PLACED ( 2000 2000 ) N ;
    - u_gcfg.chain_flop\[33\]$_DFF_P_ test_flop + PLACED ( 4000 2000 ) N ;
    - u_gcfg.chain_flop\[34\]$_DFF_P_ test_flop + PLACED ( 6000 2000 ) N ;
    - u_gcfg.chain_flop\[35\]$_DFF_P_ test_flop + PLACED ( 8000 2000 ) N ;
    - u_gcfg.chain_flop\[36\]$_DFF_P_ test_flop + PLACED ( 10000 2000 ) N ;
    - u_slot_crossing.u_toggle_sync.first_stage$_DFF_P_ test_plain_flop + PLACED ( 20000 2000 ) N ;
END COMPONENTS
PINS 103 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 1000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1200 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 1200 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1400 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 1400 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1600 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 1600 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 1800 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 1800 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 2000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 2000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 2200 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 2200 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 2400 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 2400 ) N ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 2600 ) N ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 2600 ) N ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 2800 ) N ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 2800 ) N ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3000 ) N ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3000 ) N ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3200 ) N ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3200 ) N ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3400 ) N ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3400 ) N ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3600 ) N ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3600 ) N ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 3800 ) N ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 3800 ) N ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4000 ) N ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4000 ) N ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4200 ) N ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4200 ) N ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4400 ) N ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4400 ) N ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4600 ) N ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4600 ) N ;
    - scan_in[19] + NET scan_in[19] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 4800 ) N ;
    - scan_out[19] + NET scan_out[19] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 4800 ) N ;
    - scan_in[20] + NET scan_in[20] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5000 ) N ;
    - scan_out[20] + NET scan_out[20] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5000 ) N ;
    - scan_in[21] + NET scan_in[21] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5200 ) N ;
    - scan_out[21] + NET scan_out[21] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5200 ) N ;
    - scan_in[22] + NET scan_in[22] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5400 ) N ;
    - scan_out[22] + NET scan_out[22] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5400 ) N ;
    - scan_in[23] + NET scan_in[23] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5600 ) N ;
    - scan_out[23] + NET scan_out[23] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5600 ) N ;
    - scan_in[24] + NET scan_in[24] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 5800 ) N ;
    - scan_out[24] + NET scan_out[24] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 5800 ) N ;
    - scan_in[25] + NET scan_in[25] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6000 ) N ;
    - scan_out[25] + NET scan_out[25] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6000 ) N ;
    - scan_in[26] + NET scan_in[26] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6200 ) N ;
    - scan_out[26] + NET scan_out[26] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6200 ) N ;
    - scan_in[27] + NET scan_in[27] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6400 ) N ;
    - scan_out[27] + NET scan_out[27] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6400 ) N ;
    - scan_in[28] + NET scan_in[28] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6600 ) N ;
    - scan_out[28] + NET scan_out[28] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6600 ) N ;
    - scan_in[29] + NET scan_in[29] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 6800 ) N ;
    - scan_out[29] + NET scan_out[29] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 6800 ) N ;
    - scan_in[30] + NET scan_in[30] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 7000 ) N ;
    - scan_out[30] + NET scan_out[30] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 7000 ) N ;
    - scan_in[31] + NET scan_in[31] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 7200 ) N ;
    - scan_out[31] + NET scan_out[31] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 7200 ) N ;
    - scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 7400 ) N ;
    - scan_out[32] + NET scan_out[32] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 7400 ) N ;
    - scan_in[33] + NET scan_in[33] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 7600 ) N ;
    - scan_out[33] + NET scan_out[33] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 7600 ) N ;
    - scan_in[34] + NET scan_in[34] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 7800 ) N ;
    - scan_out[34] + NET scan_out[34] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 7800 ) N ;
    - scan_in[35] + NET scan_in[35] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 8000 ) N ;
    - scan_out[35] + NET scan_out[35] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 8000 ) N ;
    - scan_in[36] + NET scan_in[36] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 8200 ) N ;
    - scan_out[36] + NET scan_out[36] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 8200 ) N ;
    - fb0_valid + NET fb0_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 16000 ) N ;
    - al0_valid + NET al0_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 16000 ) N ;
    - fb1_valid + NET fb1_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 38000 ) N ;
    - al1_valid + NET al1_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 38000 ) N ;
    - fb2_valid + NET fb2_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 60000 ) N ;
    - al2_valid + NET al2_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 60000 ) N ;
    - fb3_valid + NET fb3_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 82000 ) N ;
    - al3_valid + NET al3_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 82000 ) N ;
    - fb4_valid + NET fb4_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 104000 ) N ;
    - al4_valid + NET al4_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 104000 ) N ;
    - fb5_valid + NET fb5_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 126000 ) N ;
    - al5_valid + NET al5_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 126000 ) N ;
    - fb6_valid + NET fb6_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 148000 ) N ;
    - al6_valid + NET al6_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 148000 ) N ;
    - fb7_valid + NET fb7_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 170000 ) N ;
    - al7_valid + NET al7_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 170000 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 93000 ) N ;
    - tmg_clk + NET tmg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 9000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 9200 ) N ;
    - tmg_rst_n + NET tmg_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 9400 ) N ;
    - tmg_slot + NET tmg_slot + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 9600 ) N ;
    - gcfg_valid + NET gcfg_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 9800 ) N ;
    - gcfg_write + NET gcfg_write + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 10000 ) N ;
    - gcfg_addr[0] + NET gcfg_addr[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 10200 ) N ;
    - gcfg_wdata[0] + NET gcfg_wdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 10400 ) N ;
    - gcfg_rvalid + NET gcfg_rvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 9000 ) N ;
    - gcfg_rdata[0] + NET gcfg_rdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 42000 9200 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 35000 ) N ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -18 -18 ) ( 18 18 )
        + PLACED ( 0 36000 ) N ;
END PINS
NETS 76 ;
    - scan_in[0] ( PIN scan_in[0] ) ( g_slice\[0\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( g_slice\[0\].u_slice scan_out[0] ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( g_slice\[0\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( g_slice\[0\].u_slice scan_out[1] ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( g_slice\[0\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[2] ( g_slice\[0\].u_slice scan_out[2] ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( g_slice\[0\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[3] ( g_slice\[0\].u_slice scan_out[3] ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( g_slice\[1\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( g_slice\[1\].u_slice scan_out[0] ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( g_slice\[1\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( g_slice\[1\].u_slice scan_out[1] ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( g_slice\[1\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[6] ( g_slice\[1\].u_slice scan_out[2] ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( g_slice\[1\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[7] ( g_slice\[1\].u_slice scan_out[3] ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( g_slice\[2\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( g_slice\[2\].u_slice scan_out[0] ) ( PIN scan_out[8] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( g_slice\[2\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( g_slice\[2\].u_slice scan_out[1] ) ( PIN scan_out[9] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( g_slice\[2\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[10] ( g_slice\[2\].u_slice scan_out[2] ) ( PIN scan_out[10] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( g_slice\[2\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[11] ( g_slice\[2\].u_slice scan_out[3] ) ( PIN scan_out[11] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( g_slice\[3\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( g_slice\[3\].u_slice scan_out[0] ) ( PIN scan_out[12] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( g_slice\[3\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( g_slice\[3\].u_slice scan_out[1] ) ( PIN scan_out[13] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( g_slice\[3\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[14] ( g_slice\[3\].u_slice scan_out[2] ) ( PIN scan_out[14] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( g_slice\[3\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[15] ( g_slice\[3\].u_slice scan_out[3] ) ( PIN scan_out[15] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( g_slice\[4\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[16] ( g_slice\[4\].u_slice scan_out[0] ) ( PIN scan_out[16] ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( g_slice\[4\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[17] ( g_slice\[4\].u_slice scan_out[1] ) ( PIN scan_out[17] ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( g_slice\[4\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[18] ( g_slice\[4\].u_slice scan_out[2] ) ( PIN scan_out[18] ) + USE SIGNAL ;
    - scan_in[19] ( PIN scan_in[19] ) ( g_slice\[4\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[19] ( g_slice\[4\].u_slice scan_out[3] ) ( PIN scan_out[19] ) + USE SIGNAL ;
    - scan_in[20] ( PIN scan_in[20] ) ( g_slice\[5\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[20] ( g_slice\[5\].u_slice scan_out[0] ) ( PIN scan_out[20] ) + USE SIGNAL ;
    - scan_in[21] ( PIN scan_in[21] ) ( g_slice\[5\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[21] ( g_slice\[5\].u_slice scan_out[1] ) ( PIN scan_out[21] ) + USE SIGNAL ;
    - scan_in[22] ( PIN scan_in[22] ) ( g_slice\[5\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[22] ( g_slice\[5\].u_slice scan_out[2] ) ( PIN scan_out[22] ) + USE SIGNAL ;
    - scan_in[23] ( PIN scan_in[23] ) ( g_slice\[5\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[23] ( g_slice\[5\].u_slice scan_out[3] ) ( PIN scan_out[23] ) + USE SIGNAL ;
    - scan_in[24] ( PIN scan_in[24] ) ( g_slice\[6\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[24] ( g_slice\[6\].u_slice scan_out[0] ) ( PIN scan_out[24] ) + USE SIGNAL ;
    - scan_in[25] ( PIN scan_in[25] ) ( g_slice\[6\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[25] ( g_slice\[6\].u_slice scan_out[1] ) ( PIN scan_out[25] ) + USE SIGNAL ;
    - scan_in[26] ( PIN scan_in[26] ) ( g_slice\[6\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[26] ( g_slice\[6\].u_slice scan_out[2] ) ( PIN scan_out[26] ) + USE SIGNAL ;
    - scan_in[27] ( PIN scan_in[27] ) ( g_slice\[6\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[27] ( g_slice\[6\].u_slice scan_out[3] ) ( PIN scan_out[27] ) + USE SIGNAL ;
    - scan_in[28] ( PIN scan_in[28] ) ( g_slice\[7\].u_slice scan_in[0] ) + USE SIGNAL ;
    - scan_out[28] ( g_slice\[7\].u_slice scan_out[0] ) ( PIN scan_out[28] ) + USE SIGNAL ;
    - scan_in[29] ( PIN scan_in[29] ) ( g_slice\[7\].u_slice scan_in[1] ) + USE SIGNAL ;
    - scan_out[29] ( g_slice\[7\].u_slice scan_out[1] ) ( PIN scan_out[29] ) + USE SIGNAL ;
    - scan_in[30] ( PIN scan_in[30] ) ( g_slice\[7\].u_slice scan_in[2] ) + USE SIGNAL ;
    - scan_out[30] ( g_slice\[7\].u_slice scan_out[2] ) ( PIN scan_out[30] ) + USE SIGNAL ;
    - scan_in[31] ( PIN scan_in[31] ) ( g_slice\[7\].u_slice scan_in[3] ) + USE SIGNAL ;
    - scan_out[31] ( g_slice\[7\].u_slice scan_out[3] ) ( PIN scan_out[31] ) + USE SIGNAL ;
    - scan_in[32] ( PIN scan_in[32] ) ( u_gcfg.chain_flop\[32\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[32] ( u_gcfg.chain_flop\[32\]$_DFF_P_ QN ) ( PIN scan_out[32] ) + USE SIGNAL ;
    - scan_in[33] ( PIN scan_in[33] ) ( u_gcfg.chain_flop\[33\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[33] ( u_gcfg.chain_flop\[33\]$_DFF_P_ QN ) ( PIN scan_out[33] ) + USE SIGNAL ;
    - scan_in[34] ( PIN scan_in[34] ) ( u_gcfg.chain_flop\[34\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[34] ( u_gcfg.chain_flop\[34\]$_DFF_P_ QN ) ( PIN scan_out[34] ) + USE SIGNAL ;
    - scan_in[35] ( PIN scan_in[35] ) ( u_gcfg.chain_flop\[35\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[35] ( u_gcfg.chain_flop\[35\]$_DFF_P_ QN ) ( PIN scan_out[35] ) + USE SIGNAL ;
    - scan_in[36] ( PIN scan_in[36] ) ( u_gcfg.chain_flop\[36\]$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[36] ( u_gcfg.chain_flop\[36\]$_DFF_P_ QN ) ( PIN scan_out[36] ) + USE SIGNAL ;
    - core_clk ( PIN core_clk ) ( u_gcfg.chain_flop\[32\]$_DFF_P_ CLK ) ( u_gcfg.chain_flop\[33\]$_DFF_P_ CLK ) ( u_gcfg.chain_flop\[34\]$_DFF_P_ CLK ) ( u_gcfg.chain_flop\[35\]$_DFF_P_ CLK ) ( u_slot_crossing.u_toggle_sync.first_stage$_DFF_P_ CLK ) ( g_slice\[0\].u_slice core_clk ) ( g_slice\[1\].u_slice core_clk ) ( g_slice\[2\].u_slice core_clk ) ( g_slice\[3\].u_slice core_clk ) ( g_slice\[4\].u_slice core_clk ) ( g_slice\[5\].u_slice core_clk ) ( g_slice\[6\].u_slice core_clk ) ( g_slice\[7\].u_slice core_clk ) + USE SIGNAL ;
    - tmg_clk ( PIN tmg_clk ) ( u_gcfg.chain_flop\[36\]$_DFF_P_ CLK ) + USE SIGNAL ;
END NETS
END DESIGN
