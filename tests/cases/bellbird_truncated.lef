# The block's abstract cut off inside its fourth pin: the read-back must refuse it.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO bellbird
  FOREIGN bellbird 0 0 ;
  CLASS BLOCK ;
  SIZE 241.92 BY 153.36 ;
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M5 ;
        RECT  2.64 0 2.664 0.084 ;
    END
  END clk
  PIN gnt_bearer[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.836 64.128 241.92 64.152 ;
    END
  END gnt_bearer[0]
  PIN gnt_bearer[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.836 66.24 241.92 66.264 ;
    END
  END gnt_bearer[10]
  PIN gnt_bearer[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  241.836 66.144 241.92 66.168 ;
    END
