# Conformance test case: router patches, one of Metal2 on a trunk net away from any via or cell, one of Metal4 on a reserved track
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 30240 ) ;
ROW ROW_0 CoreSite 0 0 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 125 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 125 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 125 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
  - inv_a sg13g2_inv_1 + PLACED ( 2880 0 ) N ;
  - flop_a sg13g2_sdfrbpq_1 + PLACED ( 4800 0 ) N ;
  - fill_a sg13g2_fill_1 + PLACED ( 21600 0 ) N ;
  - inv_b sg13g2_inv_1 + PLACED ( 22080 0 ) N ;
  - clock_root sg13g2_buf_8 + PLACED ( 2880 3780 ) FS ;
  - clock_left sg13g2_buf_4 + PLACED ( 12480 3780 ) FS ;
  - clock_right sg13g2_buf_4 + PLACED ( 24000 3780 ) FS ;
  - flop_b sg13g2_sdfrbpq_1 + PLACED ( 4800 7560 ) N ;
  - flop_c sg13g2_sdfrbpq_1 + PLACED ( 26880 7560 ) N ;
END COMPONENTS
PINS 3 ;
  - clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK
    + PORT + LAYER Metal3 ( -400 -100 ) ( 400 100 ) + PLACED ( 400 1890 ) N ;
  - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER ;
  - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND ;
END PINS
SPECIALNETS 2 ;
  - VDD ( * VDD ) + USE POWER
    + ROUTED Metal5 800 + SHAPE STRIPE ( 0 15960 ) ( 60000 15960 ) ;
  - VSS ( * VSS ) + USE GROUND
    + ROUTED Metal4 800 + SHAPE STRIPE ( 8640 0 ) ( 8640 30240 ) ;
END SPECIALNETS
NETS 6 ;
  - clk_core ( PIN clk_core ) ( clock_root A ) + USE CLOCK
    + ROUTED Metal4 ( 960 1000 ) ( 960 5000 ) ;
  - clk_root ( clock_root X ) ( clock_left A ) ( clock_right A ) + USE CLOCK
    + ROUTED Metal5 ( 960 5880 ) ( 26880 5880 )
      NEW Metal2 ( 18000 20000 ) RECT ( -100 -1000 100 1000 ) ;
  - clk_left ( clock_left X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
    + ROUTED Metal2 ( 13200 1000 ) ( 13200 9000 ) ;
  - clk_right ( clock_right X ) ( flop_c CLK ) + USE CLOCK
    + ROUTED Metal3 ( 25000 5500 ) ( 30000 5500 ) ;
  - data_ab ( flop_a Q ) ( flop_b D ) + USE SIGNAL
    + ROUTED Metal4 ( 2880 1000 ) ( 2880 9000 )
      NEW Metal4 ( 3840 20000 ) RECT ( -100 -500 100 500 ) ;
  - data_bc ( flop_b Q ) ( flop_c SCD ) + USE SIGNAL
    + ROUTED Metal5 ( 20000 10920 ) ( 30000 10920 ) Via4_YX ;
END NETS
END DESIGN
