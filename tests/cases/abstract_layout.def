# Abstract test layout: one SRAM in a die of 420 reserved Metal4 and 50 reserved Metal5 periods
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 806400 84000 ) ;
COMPONENTS 1 ;
  - u_sram RM_IHPSG13_1P_64x64_c2_bm_bist + PLACED ( 10000 10000 ) N ;
END COMPONENTS
PINS 3 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 2100 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
  - VDD ( * VDD ) + USE POWER ;
  - VSS ( * VSS ) + USE GROUND ;
END SPECIALNETS
NETS 1 ;
  - clk_core ( PIN clk_core ) + USE CLOCK ;
END NETS
END DESIGN
