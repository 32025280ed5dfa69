VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO katydidon
  FOREIGN katydidon 0 0 ;
  CLASS BLOCK ;
  SIZE 2700 BY 2700 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1208 2611 1278 2681 ;
    END
  END clk
  PIN bclk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  1000 1000 1070 1070 ;
    END
  END bclk
  PIN debug_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal2 ;
        RECT  10 10 80 80 ;
    END
  END debug_out
END katydidon

END LIBRARY
