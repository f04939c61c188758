VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rob_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 120000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 3600 BY 1 STEP 54 0 ;
COMPONENTS 3 ;
    - u_bank0 rob_bank + FIXED ( 6000 30000 ) N ;
    - u_bank1 rob_bank_v0 + FIXED ( 110000 30000 ) N ;
    - u_keep BUFx2_ASAP7_75t_R + PLACED ( 100008 540 ) N ;
END COMPONENTS
PINS 2 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 60000 ) N ;
    - rsp_valid + NET rsp_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 199958 60000 ) N ;
END PINS
NETS 2 ;
    - req_valid ( PIN req_valid ) ( u_bank0 req_valid ) + USE SIGNAL ;
    - rsp_valid ( u_bank1 rsp_valid ) ( PIN rsp_valid ) + USE SIGNAL ;
END NETS
END DESIGN
