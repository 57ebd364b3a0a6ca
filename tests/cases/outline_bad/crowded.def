# Core of 18.24 x 11.34 um, aspect 1.61, holding two scan flip-flops (61%)
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erft_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 30000 25000 ) ;
ROW ROW_0 CoreSite 5760 5040 FS DO 38 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 5760 8820 N DO 38 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 5760 12600 FS DO 38 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_a sg13g2_sdfrbpq_1 + PLACED ( 5760 5040 ) N ;
    - u_b sg13g2_sdfrbpq_1 + PLACED ( 5760 8820 ) N ;
END COMPONENTS
END DESIGN
