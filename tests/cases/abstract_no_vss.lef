VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rmu
  FOREIGN rmu 0 0 ;
  CLASS BLOCK ;
  SIZE 330.21 BY 166.32 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  171.648 166.248 171.672 166.32 ;
    END
  END core_clk
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  314.28 1.071 315.88 165.249 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 330.21 166.32 ;
  END
END rmu

END LIBRARY
