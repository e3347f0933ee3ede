VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN cfr_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 150000 ) ;
COMPONENTS 16 ;
    - _10_ sg13g2_nand2_1 ;
    - _11_ sg13g2_inv_1 ;
    - _12_ sg13g2_buf_1 ;
    - _13_ sg13g2_buf_1 ;
    - rebuffer1 sg13g2_buf_1 + SOURCE TIMING ;
    - u_bank0.addr_q\[0\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_bank0.addr_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_bank0.u_macro RM_IHPSG13_1P_4x2_stub + FIXED ( 20000 20000 ) N ;
    - u_engine.acc_q\[0\]$_DFF_P_ sg13g2_dfrbpq_1 ;
    - u_engine.acc_q\[1\]$_DFF_P_ sg13g2_sdfrbpq_1 ;
    - u_output.u_clock_gate.u_cell sg13g2_slgcp_1 ;
    - u_engine.acc_q\[1\]$_DFF_P__1 sg13g2_tiehi + SOURCE TIMING ;
    - u_bank0.addr_q\[0\]$_DFF_P__2 sg13g2_tiehi + SOURCE TIMING ;
    - u_bank0.addr_q\[1\]$_DFF_P__3 sg13g2_tiehi + SOURCE TIMING ;
    - u_bank0.u_macro_4 sg13g2_tielo + SOURCE TIMING ;
    - u_bank0.u_macro_5 sg13g2_tielo + SOURCE TIMING ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL ;
    - din[1] + NET din[1] + DIRECTION INPUT + USE SIGNAL ;
    - dout + NET dout + DIRECTION OUTPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 22 ;
    - _01_ ( _10_ Y ) ( u_engine.acc_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - _02_ ( _11_ Y ) ( u_engine.acc_q\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - _03_ ( _12_ X ) ( rebuffer1 A ) + USE SIGNAL ;
    - net1 ( rebuffer1 X ) ( u_bank0.u_macro A_DIN[0] ) + USE SIGNAL ;
    - _07_ ( u_bank0.u_macro A_DOUT[1] ) ( _10_ B ) + USE SIGNAL ;
    - _08_ ( u_bank0.u_macro A_DOUT[0] ) ( _12_ A ) + USE SIGNAL ;
    - _09_ ( u_output.u_clock_gate.u_cell GCLK ) ( u_engine.acc_q\[1\]$_DFF_P_ CLK ) + USE CLOCK ;
    - clk ( PIN clk ) ( u_engine.acc_q\[0\]$_DFF_P_ CLK ) ( u_bank0.addr_q\[0\]$_DFF_P_ CLK )
      ( u_bank0.addr_q\[1\]$_DFF_P_ CLK ) ( u_bank0.u_macro A_CLK ) ( u_output.u_clock_gate.u_cell CLK ) + USE CLOCK ;
    - din[0] ( PIN din[0] ) ( _10_ A ) ( u_bank0.addr_q\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - din[1] ( PIN din[1] ) ( _11_ A ) + USE SIGNAL ;
    - dout ( PIN dout ) ( _13_ X ) + USE SIGNAL ;
    - rst_n ( PIN rst_n ) ( u_engine.acc_q\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_output.u_clock_gate.u_cell SCE ) ( u_bank0.addr_q\[0\]$_DFF_P_ SCE )
      ( u_bank0.addr_q\[1\]$_DFF_P_ SCE ) ( u_engine.acc_q\[1\]$_DFF_P_ SCE ) + USE SIGNAL ;
    - u_engine.acc_q\[0\] ( u_engine.acc_q\[0\]$_DFF_P_ Q ) ( _13_ A ) ( u_bank0.addr_q\[0\]$_DFF_P_ SCD ) + USE SIGNAL ;
    - u_engine.acc_q\[1\] ( u_engine.acc_q\[1\]$_DFF_P_ Q ) ( u_output.u_clock_gate.u_cell GATE ) + USE SIGNAL ;
    - u_bank0.addr_q\[0\] ( u_bank0.addr_q\[0\]$_DFF_P_ Q ) ( u_bank0.addr_q\[1\]$_DFF_P_ D )
      ( u_bank0.addr_q\[1\]$_DFF_P_ SCD ) ( u_bank0.u_macro A_ADDR[0] ) + USE SIGNAL ;
    - u_bank0.addr_q\[1\] ( u_bank0.addr_q\[1\]$_DFF_P_ Q ) ( u_bank0.u_macro A_ADDR[1] ) + USE SIGNAL ;
    - net_tie1 ( u_engine.acc_q\[1\]$_DFF_P__1 L_HI ) ( u_engine.acc_q\[1\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - net_tie2 ( u_bank0.addr_q\[0\]$_DFF_P__2 L_HI ) ( u_bank0.addr_q\[0\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - net_tie3 ( u_bank0.addr_q\[1\]$_DFF_P__3 L_HI ) ( u_bank0.addr_q\[1\]$_DFF_P_ RESET_B ) + USE SIGNAL ;
    - net_tie4 ( u_bank0.u_macro_4 L_LO ) ( u_bank0.u_macro A_DIN[1] ) + USE SIGNAL ;
    - net_tie5 ( u_bank0.u_macro_5 L_LO ) ( u_bank0.u_macro A_BIST_EN ) + USE SIGNAL ;
END NETS
END DESIGN
