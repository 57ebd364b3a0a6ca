# As good.def, but the east square has logic and no small set
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN erft_hdr ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 CoreSite 0 10080 FS DO 400 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 13860 N DO 400 BY 1 STEP 480 0 ;
COMPONENTS 11 ;
    - u_frame_ctrl.state_q sg13g2_sdfrbpq_1 + PLACED ( 10080 10080 ) FS ;
    - u_regs.u_event_sync.sync_q\[0\] sg13g2_sdfrbpq_1 + PLACED ( 30240 10080 ) FS ;
    - u_root_gate.u_icg sg13g2_slgcp_1 + PLACED ( 50400 10080 ) FS ;
    - u_unit.data_q sg13g2_sdfrbpq_1 + PLACED ( 150240 10080 ) FS ;
    - spare_00000_tielo sg13g2_tielo + PLACED ( 60480 13860 ) N ;
    - spare_00001_nand2_1 sg13g2_nand2_1 + PLACED ( 63360 13860 ) N ;
    - spare_00002_nor2_1 sg13g2_nor2_1 + PLACED ( 66240 13860 ) N ;
    - spare_00003_inv_1 sg13g2_inv_1 + PLACED ( 69120 13860 ) N ;
    - spare_b0_clk_0 sg13g2_sdfrbpq_1 + PLACED ( 10080 13860 ) N ;
    - spare_b0_hclk_0 sg13g2_sdfrbpq_1 + PLACED ( 30240 13860 ) N ;
    - spare_b0_hclk_1 sg13g2_sdfrbpq_1 + PLACED ( 120000 13860 ) N ;
END COMPONENTS
NETS 4 ;
    - clk ( PIN clk ) ( u_root_gate.u_icg CLK ) ( u_frame_ctrl.state_q CLK ) ( spare_b0_clk_0 CLK ) + USE CLOCK ;
    - gclk ( u_root_gate.u_icg GCLK ) ( u_unit.data_q CLK ) + USE CLOCK ;
    - hclk ( PIN hclk ) ( u_regs.u_event_sync.sync_q\[0\] CLK ) ( spare_b0_hclk_0 CLK ) ( spare_b0_hclk_1 CLK ) + USE CLOCK ;
END NETS
END DESIGN
