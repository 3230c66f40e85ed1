VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tiny_top
  FOREIGN tiny_top 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 0.5 3.6 19.5 ;
        RECT  12.8 0.5 14.4 19.5 ;
    END
  END VDD
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  6.48 0 6.504 0.24 ;
    END
  END clk
  PIN d_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.116 0.24 4.14 ;
    END
  END d_in[0]
  PIN d_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.124 0.24 5.148 ;
    END
  END d_in[1]
  PIN q_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  19.76 4.116 20 4.14 ;
    END
  END q_out
  OBS
    LAYER M1 ;
     RECT  0 0 20 12 ;
     RECT  0 16 9 20 ;
     RECT  11 16 20 20 ;
     RECT  0 12 8 16 ;
     RECT  12 12 20 16 ;
    LAYER M6 ;
     RECT  0 0 20 20 ;
    LAYER M9 ;
     RECT  0 0 20 20 ;
  END
END tiny_top
END LIBRARY
