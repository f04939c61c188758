# The released top with its pins, shapes and numbers written in another order and format, which must count as equal
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO rob_top
  FOREIGN rob_top 0 0 ;
  CLASS BLOCK ;
  SIZE 417.2040 BY 260.8200 ;
  PIN scan_out[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  382.464 260.736 382.488 260.82 ;
    END
  END scan_out[11]
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 137.664 0.084 137.688 ;
    END
  END req_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  395.288 6.201 397.208 254.619 ;
        RECT  401.688 6.201 403.608 254.619 ;
        RECT  408.088 6.201 410.008 254.619 ;
    END
  END VDD
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  0.768 260.736 0.792 260.82 ;
    END
  END scan_in[0]
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  208.608 260.724 208.632 260.82 ;
    END
  END clk
  OBS
    LAYER M9 ;
     RECT  0.000 6.187 417.204 260.820 ;
    LAYER M4 ;
     RECT  0 6.1870 417.2040 260.82 ;
    LAYER M5 ;
     RECT  0 6.187 417.204 260.82 ;
  END
END rob_top
END LIBRARY
