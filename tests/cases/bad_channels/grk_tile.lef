VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO grk_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 68.256 BY 84 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT 34.116 0 34.14 0.192 ;
    END
  END clk_core
END grk_tile

END LIBRARY
