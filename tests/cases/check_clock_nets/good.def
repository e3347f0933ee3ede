# Written by tests/cases/check_clock_nets/make_cases.py; do not edit.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
NONDEFAULTRULES 1 ;
    - clock_wide
      + LAYER Metal2 WIDTH 200 SPACING 210
      + LAYER Metal3 WIDTH 200 SPACING 210
      + LAYER Metal4 WIDTH 400 SPACING 420
      + LAYER Metal5 WIDTH 400 SPACING 420
    ;
END NONDEFAULTRULES
COMPONENTS 10 ;
    - clkbuf_root sg13g2_buf_8 + PLACED ( 20000 49140 ) N ;
    - clkbuf_left sg13g2_buf_4 + PLACED ( 60000 49140 ) N ;
    - clkbuf_right sg13g2_buf_4 + PLACED ( 140000 49140 ) N ;
    - u_gate sg13g2_slgcp_1 + PLACED ( 100000 30240 ) N ;
    - flop_a sg13g2_dfrbpq_1 + PLACED ( 50000 60480 ) N ;
    - flop_b sg13g2_dfrbpq_1 + PLACED ( 70000 60480 ) N ;
    - flop_c sg13g2_dfrbpq_1 + PLACED ( 100000 18900 ) N ;
    - flop_d sg13g2_dfrbpq_1 + PLACED ( 150000 60480 ) N ;
    - reg_buf sg13g2_buf_4 + PLACED ( 160000 15120 ) N ;
    - flop_r sg13g2_dfrbpq_1 + PLACED ( 170000 15120 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal3 ( -360 -100 ) ( 360 100 ) + PLACED ( 360 50000 ) N ;
    - reg_clk + NET reg_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 165000 360 ) N ;
    - din + NET din + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -100 -360 ) ( 100 360 ) + PLACED ( 360 70000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal4 1600 + SHAPE STRIPE ( 102500 40000 ) ( 102500 50000 )
      NEW Metal4 0 + SHAPE STRIPE ( 102500 45000 ) Via4_XY ;
END SPECIALNETS
NETS 10 ;
    - core_clk ( PIN core_clk ) ( clkbuf_root A ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED Metal3 ( 360 50000 ) ( 1000 * )
      NEW Metal3 ( 1000 50000 ) Via3_XY
      NEW Metal4 ( 1000 50000 ) ( * 51000 )
      NEW Metal4 ( 1000 51000 ) Via4_XY
      NEW Metal5 ( 1000 51000 ) ( 21000 * )
      NEW Metal4 ( 21000 51000 ) Via4_XY
      NEW Metal1 ( 21000 51000 ) Via1_XY
      NEW Metal2 ( 21000 51000 ) Via2_XY
      NEW Metal3 ( 21000 51000 ) Via3_XY ;
    - clk_trunk ( clkbuf_root X ) ( clkbuf_left A ) ( clkbuf_right A ) ( u_gate CLK ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED Metal2 ( 25000 50500 ) ( * 51500 )
      NEW Metal1 ( 25000 50500 ) Via1_XY
      NEW Metal2 ( 25000 51500 ) Via2_XY
      NEW Metal3 ( 25000 51500 ) Via3_XY
      NEW Metal4 ( 25000 51500 ) ( * 56000 )
      NEW Metal4 ( 25000 56000 ) Via4_XY
      NEW Metal5 ( 25000 56000 ) ( 80000 * )
      NEW Metal5 ( 80000 56000 ) ( 141000 * )
      NEW Metal4 ( 61000 56000 ) Via4_XY
      NEW Metal4 ( 61000 56000 ) ( * 50500 )
      NEW Metal4 ( 61000 50500 ) ( 62900 * )
      NEW Metal1 ( 62900 50500 ) Via1_XY
      NEW Metal2 ( 62900 50500 ) Via2_XY
      NEW Metal3 ( 62900 50500 ) Via3_XY
      NEW Metal4 ( 141000 56000 ) Via4_XY
      NEW Metal4 ( 141000 56000 ) ( * 50500 )
      NEW Metal1 ( 141000 50500 ) Via1_XY
      NEW Metal2 ( 141000 50500 ) Via2_XY
      NEW Metal3 ( 141000 50500 ) Via3_XY
      NEW Metal4 ( 101000 56000 ) Via4_XY
      NEW Metal4 ( 101000 56000 ) ( * 32000 )
      NEW Metal1 ( 101000 32000 ) Via1_XY
      NEW Metal2 ( 101000 32000 ) Via2_XY
      NEW Metal3 ( 101000 32000 ) Via3_XY
      NEW Metal4 ( 101000 32000 ) RECT ( -200 -300 200 0 ) ;
    - clk_left ( clkbuf_left X ) ( flop_a CLK ) ( flop_b CLK ) + USE CLOCK
      + ROUTED Metal2 ( 62500 50500 ) ( * 61000 )
      NEW Metal2 ( 51000 61000 ) ( 71000 * ) ;
    - clk_right ( clkbuf_right X ) ( flop_d CLK ) + USE CLOCK
      + ROUTED Metal2 ( 142500 50500 ) ( * 61000 ) ( 151000 * ) ;
    - gclk ( u_gate GCLK ) ( flop_c CLK ) + USE CLOCK
      + ROUTED Metal2 ( 107000 31000 ) ( * 20000 ) ( 101000 * ) ;
    - reg_clk ( PIN reg_clk ) ( reg_buf A ) + USE CLOCK + NONDEFAULTRULE clock_wide
      + ROUTED Metal2 ( 165000 360 ) ( * 1000 )
      NEW Metal2 ( 165000 1000 ) Via2_XY
      NEW Metal3 ( 165000 1000 ) Via3_XY
      NEW Metal4 ( 165000 1000 ) ( * 16000 )
      NEW Metal1 ( 165000 16000 ) Via1_XY
      NEW Metal2 ( 165000 16000 ) Via2_XY
      NEW Metal3 ( 165000 16000 ) Via3_XY ;
    - reg_leaf ( reg_buf X ) ( flop_r CLK ) + USE CLOCK
      + ROUTED Metal2 ( 163000 16000 ) ( 171000 * ) ;
    - din ( PIN din ) ( flop_a D ) + USE SIGNAL
      + ROUTED Metal2 ( 360 70000 ) ( 51000 * ) ( * 61500 ) ;
    - sig_m5 + USE SIGNAL
      + ROUTED Metal5 ( 40000 56720 ) ( 60000 * ) ;
    - sig_m4 + USE SIGNAL
      + ROUTED Metal4 ( 61900 48000 ) ( * 49990 ) ;
END NETS
END DESIGN
