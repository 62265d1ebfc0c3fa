VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO blk
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.988 0.084 5.012 ;
    END
  END in_a
  PIN out_b
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.988 9.916 12.012 10 ;
    END
  END out_b
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT  4 1 4.12 9 ;
        RECT  14 1 14.12 9 ;
    END
  END VDD
  OBS
    LAYER M5 ;
     RECT  0 0 20 10 ;
  END
END blk
END LIBRARY
