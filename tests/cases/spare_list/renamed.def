# The layout of layout.def after the ECO of tests/cases/check_change_list/good_rename.txt, with the
# spare flop of group r0c1 under its new name, which the DEF writes without escapes
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 15120 ) ;

COMPONENTS 14 ;
    - tie_lo_0 sg13g2_tielo + PLACED ( 0 0 ) N ;
    - tie_hi_0 sg13g2_tiehi + PLACED ( 1920 0 ) N ;
    - spare_r0c0_nand2_0 sg13g2_nand2_1 + PLACED ( 3840 0 ) N ;
    - spare_r0c0_inv_0 sg13g2_inv_1 + PLACED ( 5760 0 ) N ;
    - spare_r0c0_dff_0 sg13g2_sdfrbpq_1 + PLACED ( 0 3780 ) FS ;
    - tie_lo_1 sg13g2_tielo + PLACED ( 30720 0 ) N ;
    - spare_r0c1_nand2_0 sg13g2_nand2_1 + PLACED ( 32640 0 ) N ;
    - spare_r0c1_buf_0 sg13g2_buf_1 + PLACED ( 34560 0 ) N ;
    - u_core.alarm_q[0]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 30720 3780 ) FS ;
    - clkbuf_0 sg13g2_buf_4 + PLACED ( 20160 7560 ) N ;
    - u_ff_0 sg13g2_sdfrbpq_1 + PLACED ( 0 7560 ) N ;
    - u_core.state_q\[1\]$_DFF_PN0_ sg13g2_sdfrbpq_1 + PLACED ( 0 11340 ) FS ;
    - u_nand_0 sg13g2_nand2_1 + PLACED ( 24960 7560 ) N ;
    - u_inv_0 sg13g2_inv_1 + PLACED ( 26880 7560 ) N ;
END COMPONENTS

PINS 8 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL ;
    - in_a + NET in_a + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET u_core.q\[1\] + DIRECTION OUTPUT + USE SIGNAL ;
    - flag + NET flag + DIRECTION OUTPUT + USE SIGNAL ;
END PINS

NETS 16 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK ;
    - clk_leaf ( clkbuf_0 X ) ( u_ff_0 CLK ) ( u_core.state_q\[1\]$_DFF_PN0_ CLK )
      ( u_core.alarm_q[0]$_DFF_PN0_ CLK ) + USE CLOCK ;
    - rst_n ( PIN rst_n ) ( u_ff_0 RESET_B ) ( u_core.state_q\[1\]$_DFF_PN0_ RESET_B ) ( u_core.alarm_q[0]$_DFF_PN0_ RESET_B )
      + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_ff_0 SCE ) ( u_core.state_q\[1\]$_DFF_PN0_ SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_ff_0 SCD ) + USE SIGNAL ;
    - din ( PIN din ) ( u_ff_0 D ) + USE SIGNAL ;
    - in_a ( PIN in_a ) ( u_nand_0 A ) + USE SIGNAL ;
    - q0 ( u_ff_0 Q ) ( u_nand_0 B ) ( u_core.state_q\[1\]$_DFF_PN0_ SCD ) + USE SIGNAL ;
    - n_nand ( u_nand_0 Y ) ( u_core.state_q\[1\]$_DFF_PN0_ D ) ( u_core.alarm_q[0]$_DFF_PN0_ D ) + USE SIGNAL ;
    - eco_alarm ( u_core.alarm_q[0]$_DFF_PN0_ Q ) ( spare_r0c1_buf_0 A ) + USE SIGNAL ;
    - eco_buf_0 ( spare_r0c1_buf_0 X ) ( u_inv_0 A ) + USE SIGNAL ;
    - u_core.q\[1\] ( u_core.state_q\[1\]$_DFF_PN0_ Q ) ( PIN dout ) + USE SIGNAL ;
    - flag ( u_inv_0 Y ) ( PIN flag ) + USE SIGNAL ;
    - tie_lo_0_net ( tie_lo_0 L_LO ) ( spare_r0c0_nand2_0 A ) ( spare_r0c0_nand2_0 B ) ( spare_r0c0_inv_0 A )
      ( spare_r0c0_dff_0 CLK ) ( spare_r0c0_dff_0 D ) ( spare_r0c0_dff_0 SCD ) ( spare_r0c0_dff_0 SCE ) + USE SIGNAL ;
    - tie_hi_0_net ( tie_hi_0 L_HI ) ( spare_r0c0_dff_0 RESET_B ) + USE SIGNAL ;
    - tie_lo_1_net ( tie_lo_1 L_LO ) ( spare_r0c1_nand2_0 A ) ( spare_r0c1_nand2_0 B ) ( u_core.alarm_q[0]$_DFF_PN0_ SCD )
      ( u_core.alarm_q[0]$_DFF_PN0_ SCE ) + USE SIGNAL ;
END NETS

END DESIGN
