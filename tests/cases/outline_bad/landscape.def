# Landscape core of 159.84 x 98.28 um (1.63:1), which a portrait check must refuse
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erft_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 180000 120000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10080 17640 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10080 21420 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 10080 25200 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 10080 28980 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 10080 32760 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 10080 36540 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 10080 40320 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 10080 44100 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 10080 47880 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 10080 51660 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 10080 55440 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 10080 59220 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 10080 63000 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 10080 66780 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 10080 70560 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 10080 74340 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 10080 78120 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 10080 81900 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 10080 85680 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 10080 89460 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 10080 93240 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 10080 97020 N DO 333 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 10080 100800 FS DO 333 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 10080 104580 N DO 333 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_a sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) N ;
    - u_b sg13g2_buf_16 + PLACED ( 40080 13860 ) N ;
END COMPONENTS
END DESIGN
