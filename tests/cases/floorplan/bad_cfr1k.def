# Written by tests/cases/floorplan/make_bad_case.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2000000 1600000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 4125 BY 1 STEP 480 0 ;
ROW ROW_416 CoreSite 10080 1583820 N DO 4125 BY 1 STEP 480 0 ;
COMPONENTS 16 ;
    - u_bank0.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 1369080 ) N ;
    - u_twiddle0.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 725760 1369080 ) N ;
    - u_bank1.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1172640 1369080 ) E ;
    - u_bank2.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 10080 11340 ) FS ;
    - u_twiddle1.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 725760 41580 ) FS ;
    - u_bank3.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1172640 11340 ) FS ;
    - u_tone.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 528660 ) FS ;
    - u_twiddle2.u_macro RM_IHPSG13_1P_512x32_c2_bm_bist + FIXED ( 10080 880740 ) N ;
    - u_polar.u_macro RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1205280 528660 ) N ;
    - u_engine.a_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 900000 800000 ) N ;
    - u_reg_port.b_q$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1500000 300000 ) N ;
    - u_req_sync.stage1$_DFF_PP0_ sg13g2_sdfrbpq_1 + PLACED ( 1400000 700000 ) N ;
    - u_stray sg13g2_inv_1 + PLACED ( 1900000 1500000 ) N ;
    - spare_r0c0_dff0 sg13g2_sdfrbpq_1 + PLACED ( 800000 700000 ) N ;
    - spare_r0c0_dff1 sg13g2_sdfrbpq_1 + PLACED ( 810000 700000 ) N ;
    - u_spare_load sg13g2_inv_1 + PLACED ( 820000 700000 ) N ;
END COMPONENTS
PINS 5 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -100 0 ) ( 100 500 ) + PLACED ( 0 800000 ) E ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 1950000 0 ) N ;
    - mod_valid + NET mod_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 2000000 300000 ) W ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 1960000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 0 ) ( 100 500 ) + PLACED ( 1970000 0 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT + SOFT RECT ( 1205280 725000 ) ( 1990080 820000 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 1600 + SHAPE STRIPE ( 10080 1550000 ) ( 1990080 1550000 ) ;
END SPECIALNETS
NETS 7 ;
    - core_clk ( PIN core_clk ) ( u_engine.a_q$_DFF_P_ CLK ) ( u_req_sync.stage1$_DFF_PP0_ CLK ) + USE SIGNAL ;
    - reg_clk ( PIN reg_clk ) ( u_reg_port.b_q$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_engine.a_q$_DFF_P_ SCD ) + USE SIGNAL ;
    - chain_a ( u_engine.a_q$_DFF_P_ Q ) ( u_reg_port.b_q$_DFF_P_ SCD ) + USE SIGNAL + ROUTED TopMetal1 ( 900000 800000 ) ( 1500000 * ) ;
    - chain_b ( u_reg_port.b_q$_DFF_P_ Q ) ( u_req_sync.stage1$_DFF_PP0_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( u_req_sync.stage1$_DFF_PP0_ Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - spare_used ( spare_r0c0_dff1 Q ) ( u_spare_load A ) + USE SIGNAL ;
END NETS
END DESIGN
