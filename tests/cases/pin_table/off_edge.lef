VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO off_edge
  CLASS BLOCK ;
  SIZE 20 BY 30 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 7.536 0.24 7.56 ;
    END
  END clk
  PIN stray
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10 12.0 10.24 12.024 ;
    END
  END stray
END off_edge

END LIBRARY
