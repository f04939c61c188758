VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 10800 N DO 1100 BY 1 STEP 54 0 ;
COMPONENTS 7 ;
    - u_data0 fakeregfile_64x64 + FIXED ( 540 10000 ) FN ;
    - u_data1 fakeregfile_64x64 + FIXED ( 12000 10000 ) N ;
    - u_data2 fakeregfile_64x64 + FIXED ( 24000 10000 ) E ;
    - u_data3 fakeregfile_64x64 + FIXED ( 36000 10000 ) N ;
    - u_header fakeregfile_32x46 + FIXED ( 48000 20000 ) N ;
    - u_flop SDFHx1_ASAP7_75t_R + PLACED ( 1000 540 ) FS ;
    - u_latch DLLx1_ASAP7_75t_R ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 1740 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 30012 39958 ) S ;
    - rsp_data[0] + NET rsp_data[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2012 42 ) N ;
END PINS
END DESIGN
