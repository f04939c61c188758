VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO rob_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 80 BY ;
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 20 0 20.024 0.084 ;
    END
  END req_valid
END rob_bank
END LIBRARY
