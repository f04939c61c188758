# The released top with req_valid one track higher and the M5 obstruction grown to the die's south edge, which must fail
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rob_top
  FOREIGN rob_top 0 0 ;
  CLASS BLOCK ;
  SIZE 417.204 BY 260.82 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  408.088 6.201 410.008 254.619 ;
        RECT  401.688 6.201 403.608 254.619 ;
        RECT  395.288 6.201 397.208 254.619 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.608 260.724 208.632 260.82 ;
    END
  END clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.712 0.084 137.736 ;
    END
  END req_valid
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 260.736 0.792 260.82 ;
    END
  END scan_in[0]
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  382.464 260.736 382.488 260.82 ;
    END
  END scan_out[11]
  OBS
    LAYER M4 ;
     RECT  0 6.187 417.204 260.82 ;
    LAYER M5 ;
     RECT  0 0 417.204 260.82 ;
    LAYER M9 ;
     RECT  0 6.187 417.204 260.82 ;
  END
END rob_top
END LIBRARY
