# Outline test case: core 128.64 x 181.44 um, long side north-south
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 174000 226800 ) ;
ROW ROW_0 CoreSite 22680 22680 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 22680 26460 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 22680 30240 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 22680 34020 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 22680 37800 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 22680 41580 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 22680 45360 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 22680 49140 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 22680 52920 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 22680 56700 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 22680 60480 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 22680 64260 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 22680 68040 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 22680 71820 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 22680 75600 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 22680 79380 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 22680 83160 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 22680 86940 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 22680 90720 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 22680 94500 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 22680 98280 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 22680 102060 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 22680 105840 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 22680 109620 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 22680 113400 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 22680 117180 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 22680 120960 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 22680 124740 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 22680 128520 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 22680 132300 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 22680 136080 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 22680 139860 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 22680 143640 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 22680 147420 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 22680 151200 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 22680 154980 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 22680 158760 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 22680 162540 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 22680 166320 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 22680 170100 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 22680 173880 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 22680 177660 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 22680 181440 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 22680 185220 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 22680 189000 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 22680 192780 FS DO 268 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 22680 196560 N DO 268 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 22680 200340 FS DO 268 BY 1 STEP 480 0 ;
END DESIGN
