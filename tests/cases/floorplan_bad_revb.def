VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN skate_pb ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 796000 297540 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 14720 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 296730 FS DO 14720 BY 1 STEP 54 0 ;
COMPONENTS 11 ;
    - u_slice0 pb_slice + FIXED ( 62000 193860 ) N ;
    - u_slice1 pb_slice + FIXED ( 244736 193860 ) N ;
    - u_slice2 pb_slice + FIXED ( 427040 193860 ) N ;
    - u_slice3 pb_slice + FIXED ( 609776 193860 ) N ;
    - u_slice4 pb_slice + FIXED ( 62000 4320 ) FS ;
    - u_slice5 pb_slice + FIXED ( 244736 4320 ) FS ;
    - u_slice6 pb_slice + FIXED ( 427040 4320 ) FS ;
    - u_slice7 pb_slice + FIXED ( 609776 4320 ) FS ;
    - u_top.chain0$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 300000 148500 ) N ;
    - u_top.chain1$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 305000 148500 ) N ;
    - u_top.chain2$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 310000 148500 ) N ;
END COMPONENTS
PINS 42 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 3012 ) E ;
    - hclk + NET hclk + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 250012 ) E ;
    - in_valid + NET in_valid + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 150012 ) E ;
    - c3_gth_valid + NET c3_gth_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -12 0 ) ( 12 24 ) + PLACED ( 797028 297528 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 10000 ) E ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 11000 ) E ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 12000 ) E ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 13000 ) E ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 14000 ) E ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 15000 ) E ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 16000 ) E ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 17000 ) E ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 18000 ) E ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 19000 ) E ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 20000 ) E ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 21000 ) E ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 22000 ) E ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 23000 ) E ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 24000 ) E ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 25000 ) E ;
    - scan_in[8] + NET scan_in[8] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 26000 ) E ;
    - scan_out[8] + NET scan_out[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 27000 ) E ;
    - scan_in[9] + NET scan_in[9] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 28000 ) E ;
    - scan_out[9] + NET scan_out[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 29000 ) E ;
    - scan_in[10] + NET scan_in[10] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 30000 ) E ;
    - scan_out[10] + NET scan_out[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 31000 ) E ;
    - scan_in[11] + NET scan_in[11] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 32000 ) E ;
    - scan_out[11] + NET scan_out[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 33000 ) E ;
    - scan_in[12] + NET scan_in[12] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 34000 ) E ;
    - scan_out[12] + NET scan_out[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 35000 ) E ;
    - scan_in[13] + NET scan_in[13] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 36000 ) E ;
    - scan_out[13] + NET scan_out[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 37000 ) E ;
    - scan_in[14] + NET scan_in[14] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 38000 ) E ;
    - scan_out[14] + NET scan_out[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 39000 ) E ;
    - scan_in[15] + NET scan_in[15] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 40000 ) E ;
    - scan_out[15] + NET scan_out[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 41000 ) E ;
    - scan_in[16] + NET scan_in[16] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 42000 ) E ;
    - scan_out[16] + NET scan_out[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 43000 ) E ;
    - scan_in[17] + NET scan_in[17] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 44000 ) E ;
    - scan_out[17] + NET scan_out[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 45000 ) E ;
    - scan_in[18] + NET scan_in[18] + DIRECTION INPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 46000 ) E ;
    - scan_out[18] + NET scan_out[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M4 ( -12 0 ) ( 12 24 ) + PLACED ( 12 47000 ) E ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + ROUTED M7 544 ( 1350 0 ) ( 1350 297540 ) + USE POWER ;
END SPECIALNETS
NETS 42 ;
    - clk ( PIN clk ) ( u_top.chain0$_DFF_P_ CLK ) ( u_top.chain1$_DFF_P_ CLK ) + USE SIGNAL ;
    - hclk ( PIN hclk ) ( u_top.chain2$_DFF_P_ CLK ) + USE SIGNAL ;
    - in_valid ( PIN in_valid ) + USE SIGNAL ;
    - c3_gth_valid ( PIN c3_gth_valid ) ( u_slice3 gth_valid ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_slice0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_slice0 scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_slice0 scan_in[1] ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) ( u_slice0 scan_out[1] ) + USE SIGNAL ;
    - scan_in[2] ( PIN scan_in[2] ) ( u_slice1 scan_in[0] ) + USE SIGNAL ;
    - scan_out[2] ( PIN scan_out[2] ) ( u_slice1 scan_out[0] ) + USE SIGNAL ;
    - scan_in[3] ( PIN scan_in[3] ) ( u_slice1 scan_in[1] ) + USE SIGNAL ;
    - scan_out[3] ( PIN scan_out[3] ) ( u_slice1 scan_out[1] ) + USE SIGNAL ;
    - scan_in[4] ( PIN scan_in[4] ) ( u_slice2 scan_in[0] ) + USE SIGNAL ;
    - scan_out[4] ( PIN scan_out[4] ) ( u_slice2 scan_out[0] ) + USE SIGNAL ;
    - scan_in[5] ( PIN scan_in[5] ) ( u_slice2 scan_in[1] ) + USE SIGNAL ;
    - scan_out[5] ( PIN scan_out[5] ) ( u_slice2 scan_out[1] ) + USE SIGNAL ;
    - scan_in[6] ( PIN scan_in[6] ) ( u_slice3 scan_in[0] ) + USE SIGNAL ;
    - scan_out[6] ( PIN scan_out[6] ) ( u_slice3 scan_out[0] ) + USE SIGNAL ;
    - scan_in[7] ( PIN scan_in[7] ) ( u_slice3 scan_in[1] ) + USE SIGNAL ;
    - scan_out[7] ( PIN scan_out[7] ) ( u_slice3 scan_out[1] ) + USE SIGNAL ;
    - scan_in[8] ( PIN scan_in[8] ) ( u_slice4 scan_in[0] ) + USE SIGNAL ;
    - scan_out[8] ( PIN scan_out[8] ) ( u_slice4 scan_out[0] ) + USE SIGNAL ;
    - scan_in[9] ( PIN scan_in[9] ) ( u_slice4 scan_in[1] ) + USE SIGNAL ;
    - scan_out[9] ( PIN scan_out[9] ) ( u_slice4 scan_out[1] ) + USE SIGNAL ;
    - scan_in[10] ( PIN scan_in[10] ) ( u_slice5 scan_in[0] ) + USE SIGNAL ;
    - scan_out[10] ( PIN scan_out[10] ) ( u_slice5 scan_out[0] ) + USE SIGNAL ;
    - scan_in[11] ( PIN scan_in[11] ) ( u_slice5 scan_in[1] ) + USE SIGNAL ;
    - scan_out[11] ( PIN scan_out[11] ) ( u_slice5 scan_out[1] ) + USE SIGNAL ;
    - scan_in[12] ( PIN scan_in[12] ) ( u_slice6 scan_in[0] ) + USE SIGNAL ;
    - scan_out[12] ( PIN scan_out[12] ) ( u_slice6 scan_out[0] ) + USE SIGNAL ;
    - scan_in[13] ( PIN scan_in[13] ) ( u_slice6 scan_in[1] ) + USE SIGNAL ;
    - scan_out[13] ( PIN scan_out[13] ) ( u_slice6 scan_out[1] ) + USE SIGNAL ;
    - scan_in[14] ( PIN scan_in[14] ) ( u_slice7 scan_in[0] ) + USE SIGNAL ;
    - scan_out[14] ( PIN scan_out[14] ) ( u_slice7 scan_out[0] ) + USE SIGNAL ;
    - scan_in[15] ( PIN scan_in[15] ) ( u_slice7 scan_in[1] ) + USE SIGNAL ;
    - scan_out[15] ( PIN scan_out[15] ) ( u_slice7 scan_out[1] ) + USE SIGNAL ;
    - scan_in[16] ( PIN scan_in[16] ) ( u_top.chain0$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[16] ( PIN scan_out[16] ) ( u_top.chain0$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[17] ( PIN scan_in[17] ) ( u_top.chain1$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[17] ( PIN scan_out[17] ) ( u_top.chain1$_DFF_P_ QN ) + USE SIGNAL ;
    - scan_in[18] ( PIN scan_in[18] ) ( u_top.chain2$_DFF_P_ SI ) + USE SIGNAL ;
    - scan_out[18] ( PIN scan_out[18] ) ( u_top.chain2$_DFF_P_ QN ) + USE SIGNAL ;
END NETS
END DESIGN
