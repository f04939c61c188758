VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rob_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 40 ;
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20 0 20.024 0.084 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 22 0 22.024 0.084 ;
    END
  END scan_out[0]
END rob_bank
END LIBRARY
