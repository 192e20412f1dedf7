# Outline test case: core 180.00 x 128.52 um at 52% and 1.4:1, long side east-west
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 243360 173880 ) ;
ROW ROW_0 CoreSite 31680 22680 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 31680 26460 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 31680 30240 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 31680 34020 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 31680 37800 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 31680 41580 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 31680 45360 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 31680 49140 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 31680 52920 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 31680 56700 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 31680 60480 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 31680 64260 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 31680 68040 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 31680 71820 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 31680 75600 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 31680 79380 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 31680 83160 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 31680 86940 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 31680 90720 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 31680 94500 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 31680 98280 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 31680 102060 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 31680 105840 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 31680 109620 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 31680 113400 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 31680 117180 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 31680 120960 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 31680 124740 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 31680 128520 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 31680 132300 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 31680 136080 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 31680 139860 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 31680 143640 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 31680 147420 FS DO 375 BY 1 STEP 480 0 ;
END DESIGN
