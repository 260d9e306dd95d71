VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO small_block
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  4.008 0 4.032 0.084 ;
        RCT  4.296 0 4.32 0.084 ;
    END
  END data_in[0]
END small_block
END LIBRARY
