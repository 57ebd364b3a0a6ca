# As good.def, but u_far is clocked through the eight delay cells
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;
ROW ROW_0 CoreSite 10080 10080 FS DO 160 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 13860 N DO 160 BY 1 STEP 480 0 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal1 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal1 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal2 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal2 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal3 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal3 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal4 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal4 ;
TRACKS X 480 DO 208 STEP 480 LAYER Metal5 ;
TRACKS Y 420 DO 95 STEP 420 LAYER Metal5 ;
COMPONENTS 10 ;
    - u_near sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) FS ;
    - u_far sg13g2_sdfrbpq_1 + PLACED ( 60000 10080 ) FS ;
    - u_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 10080 13860 ) N ;
    - u_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 15840 13860 ) N ;
    - u_delay_2 sg13g2_dlygate4sd3_1 + PLACED ( 21600 13860 ) N ;
    - u_delay_3 sg13g2_dlygate4sd3_1 + PLACED ( 27360 13860 ) N ;
    - u_delay_4 sg13g2_dlygate4sd3_1 + PLACED ( 33120 13860 ) N ;
    - u_delay_5 sg13g2_dlygate4sd3_1 + PLACED ( 38880 13860 ) N ;
    - u_delay_6 sg13g2_dlygate4sd3_1 + PLACED ( 44640 13860 ) N ;
    - u_delay_7 sg13g2_dlygate4sd3_1 + PLACED ( 50400 13860 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + LAYER Metal2 ( -100 0 ) ( 100 200 ) + PLACED ( 10000 0 ) N ;
END PINS
NETS 9 ;
    - clk ( PIN clk ) ( u_near CLK ) ( u_delay_0 A ) + USE CLOCK ;
    - delay_1 ( u_delay_0 X ) ( u_delay_1 A ) + USE SIGNAL ;
    - delay_2 ( u_delay_1 X ) ( u_delay_2 A ) + USE SIGNAL ;
    - delay_3 ( u_delay_2 X ) ( u_delay_3 A ) + USE SIGNAL ;
    - delay_4 ( u_delay_3 X ) ( u_delay_4 A ) + USE SIGNAL ;
    - delay_5 ( u_delay_4 X ) ( u_delay_5 A ) + USE SIGNAL ;
    - delay_6 ( u_delay_5 X ) ( u_delay_6 A ) + USE SIGNAL ;
    - delay_7 ( u_delay_6 X ) ( u_delay_7 A ) + USE SIGNAL ;
    - late_clk ( u_delay_7 X ) ( u_far CLK ) + USE CLOCK ;
END NETS
END DESIGN
