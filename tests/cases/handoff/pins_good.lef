VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tcr
  FOREIGN tcr 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 120 ;
  PIN chp_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  150.14 0 150.34 0.72 ;
    END
  END chp_valid
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  100.22 119.28 100.42 120 ;
    END
  END clk
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  102.62 119.28 102.82 120 ;
    END
  END rst_n
  PIN smp_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  50.06 0 50.26 0.72 ;
    END
  END smp_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  138 10 142 110 ;
        RECT  78 10 82 110 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  168 10 172 110 ;
        RECT  108 10 112 110 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 200 120 ;
    LAYER Metal2 ;
     RECT  0 0 200 120 ;
    LAYER Metal3 ;
     RECT  0 0 200 120 ;
    LAYER Metal4 ;
     RECT  0 0 200 120 ;
    LAYER Metal5 ;
     RECT  0 0 200 120 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 120 ;
  END
END tcr

END LIBRARY
