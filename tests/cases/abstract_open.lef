# Abstract test case: reserved tracks open outside the SRAM, supply pins on TopMetal2
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO sic
  FOREIGN sic 0 0 ;
  CLASS BLOCK ;
  SIZE 806.4 BY 84 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER Metal3 ;
        RECT 0 2 0.8 2.2 ;
    END
  END clk_core
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT 5 40 801.4 42.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT 5 60 801.4 62.2 ;
    END
  END VSS
  OBS
    LAYER Metal4 DESIGNRULEWIDTH 0.2 ;
      RECT 0.31 0 1.61 84 ;
      RECT 2.23 0 3.53 84 ;
      RECT 4.15 0 5.45 84 ;
    LAYER Metal4 ;
      RECT 10 10 794.48 74.36 ;
    LAYER Metal5 DESIGNRULEWIDTH 0.2 ;
      RECT 0 0.31 806.4 1.37 ;
      RECT 0 80.95 806.4 82.01 ;
    LAYER Metal5 ;
      RECT 10 10 794.48 74.36 ;
    LAYER Metal3 ;
      RECT 0 0 806.4 84 ;
  END
END sic

END LIBRARY
