VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 13 ;
    - u_data0 fakeregfile_64x64 + FIXED ( 540 10000 ) N ;
    - u_data1 fakeregfile_64x64 + FIXED ( 12000 10000 ) FN ;
    - u_data2 fakeregfile_64x64 + FIXED ( 24000 10000 ) N ;
    - u_data3 fakeregfile_64x64 + FIXED ( 36000 10000 ) FN ;
    - u_header fakeregfile_32x46 + FIXED ( 48000 20000 ) N ;
    - u_first SDFHx1_ASAP7_75t_SL + PLACED ( 1000 540 ) FS ;
    - u_second SDFHx1_ASAP7_75t_SL + PLACED ( 3000 540 ) FS ;
    - u_third SDFHx1_ASAP7_75t_SL + PLACED ( 5000 540 ) FS ;
    - hold1 BUFx16f_ASAP7_75t_R + PLACED ( 7000 540 ) FS ;
    - hold2 BUFx16f_ASAP7_75t_R + PLACED ( 9000 540 ) FS ;
    - scan_lockup_0_end DLLx1_ASAP7_75t_R + PLACED ( 12000 540 ) FS ;
    - scan_lockup_1_end DLLx1_ASAP7_75t_R + PLACED ( 14000 540 ) FS ;
    - u_logic AND2x2_ASAP7_75t_SL + PLACED ( 16000 540 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20012 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21012 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 22012 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 23012 42 ) N ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 9 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL
      + ROUTED M2 ( 20012 42 ) ( 1000 * ) ;
    - first_q ( u_first QN ) ( hold1 A ) ( u_logic A ) + USE SIGNAL ;
    - first_late ( hold1 Y ) ( hold2 A ) + USE SIGNAL ;
    - first_later ( hold2 Y ) ( u_second SI ) + USE SIGNAL ;
    - second_q ( u_second QN ) ( u_third SI ) ( u_logic B ) + USE SIGNAL ;
    - third_q ( u_third QN ) ( scan_lockup_0_end D ) + USE SIGNAL ;
    - scan_out[0] ( scan_lockup_0_end Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( scan_lockup_1_end D ) + USE SIGNAL ;
    - scan_out[1] ( scan_lockup_1_end Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
