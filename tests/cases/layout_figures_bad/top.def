VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 160000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 2900 BY 1 STEP 54 0 ;
COMPONENTS 2 ;
    - u_bank0 rob_bank + FIXED ( 10000 10000 ) N ;
    - u_top SDFHx1_ASAP7_75t_SL + PLACED ( 1000 540 ) FS ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 80012 99958 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 81012 99958 ) S ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 82012 99958 ) S ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 83012 99958 ) S ;
END PINS
SPECIALNETS 0 ;
END SPECIALNETS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_top SI ) + USE SIGNAL
      + ROUTED M2 ( 80012 99958 ) ( 1000 * ) ;
    - scan_out[0] ( u_top QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( u_bank0 scan_in[0] ) + USE SIGNAL ;
    - scan_out[1] ( u_bank0 scan_out[0] ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
