# No VDD pin
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO itic
  FOREIGN itic 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 12 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.788 11.8 8.812 12 ;
    END
  END clk
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6.200 1 7.800 11 ;
      LAYER M8 ;
        RECT  1 7.200 19 8.800 ;
    END
  END VSS
  OBS
    LAYER M1 ;
     RECT  0 0 20 12 ;
  END
END itic
END LIBRARY
