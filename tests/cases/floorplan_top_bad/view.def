# ==========================================================================
# view.def -- partition core far larger than its cells
# ==========================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bis_view ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200160 100000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 N DO 375 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 FS DO 375 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 N DO 375 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - flop_0 sg13g2_sdfrbpq_1 + PLACED ( 20160 10080 ) FS ;
    - inverter_0 sg13g2_inv_1 + PLACED ( 40320 10080 ) FS ;
END COMPONENTS
END DESIGN
