# The good layout with a full group within 38 um of the unit's clock gate
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erft_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 0 10080 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 13860 N DO 400 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 17640 FS DO 400 BY 1 STEP 480 0 ;
COMPONENTS 21 ;
    - u_frame_ctrl.state_q sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) FS ;
    - u_regs.u_event_sync.sync_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 30240 10080 ) FS ;
    - u_root_gate.u_icg sg13g2_slgcp_1 + PLACED ( 50400 10080 ) FS ;
    - u_unit.data_q sg13g2_sdfrbpq_1 + PLACED ( 150240 10080 ) FS ;
    - spare_00000_tielo sg13g2_tielo + PLACED ( 60480 13860 ) N ;
    - spare_00001_nand2_1 sg13g2_nand2_1 + PLACED ( 63360 13860 ) N ;
    - spare_00002_nor2_1 sg13g2_nor2_1 + PLACED ( 66240 13860 ) N ;
    - spare_00003_inv_1 sg13g2_inv_1 + PLACED ( 69120 13860 ) N ;
    - spare_00004_tielo sg13g2_tielo + PLACED ( 160320 13860 ) N ;
    - spare_00005_nand2_1 sg13g2_nand2_1 + PLACED ( 163200 13860 ) N ;
    - spare_00006_nor2_1 sg13g2_nor2_1 + PLACED ( 166080 13860 ) N ;
    - spare_00007_inv_1 sg13g2_inv_1 + PLACED ( 168960 13860 ) N ;
    - spare_b0_clk_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 13860 ) N ;
    - spare_b0_hclk_0 sg13g2_sdfrbpq_1 + PLACED ( 30240 13860 ) N ;
    - spare_b0_hclk_1 sg13g2_sdfrbpq_1 + PLACED ( 120000 13860 ) N ;
    - spare_00008_and2_1 sg13g2_and2_1 + PLACED ( 70080 17640 ) FS ;
    - spare_00009_or2_1 sg13g2_or2_1 + PLACED ( 73920 17640 ) FS ;
    - spare_00010_mux2_1 sg13g2_mux2_1 + PLACED ( 77760 17640 ) FS ;
    - spare_00011_xor2_1 sg13g2_xor2_1 + PLACED ( 84480 17640 ) FS ;
    - spare_00012_a21oi_1 sg13g2_a21oi_1 + PLACED ( 90240 17640 ) FS ;
    - spare_00013_sdfrbpq_1 sg13g2_sdfrbpq_1 + PLACED ( 60480 17640 ) FS ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( u_root_gate.u_icg CLK ) ( u_frame_ctrl.state_q CLK ) ( spare_b0_clk_0 CLK ) + USE CLOCK ;
    - gclk ( u_root_gate.u_icg GCLK ) ( u_unit.data_q CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_regs.u_event_sync.sync_q\[0\] CLK ) ( spare_b0_hclk_0 CLK ) ( spare_b0_hclk_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
