/* Hand-written stand-in for the synthesized cfr_top (README.rst), with a clock gate that synthesis
   added and named with a dollar sign, as synthesis names its gates */
module cfr_top(clk, rst_n, din, dout, scan_en);
  input clk;
  input rst_n;
  input [1:0] din;
  output dout;
  input scan_en;
  wire _01_;
  wire _02_;
  wire _03_;
  wire _05_;
  wire _06_;
  wire _07_;
  wire _08_;
  wire _09_;
  wire _10_;
  wire \u_engine.acc_q[0] ;
  wire \u_engine.acc_q[1] ;
  wire \u_bank0.addr_q[0] ;
  wire \u_bank0.addr_q[1] ;
  sg13g2_tiehi _20_ (
    .L_HI(_05_)
  );
  sg13g2_tielo _21_ (
    .L_LO(_06_)
  );
  sg13g2_dfrbpq_1 \u_engine.acc_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(_01_),
    .Q(\u_engine.acc_q[0] ),
    .RESET_B(rst_n)
  );
  sg13g2_dfrbpq_1 \u_engine.acc_q[1]$_DFF_P_  (
    .CLK(_09_),
    .D(_02_),
    .Q(\u_engine.acc_q[1] ),
    .RESET_B(_05_)
  );
  sg13g2_dfrbpq_1 \u_bank0.addr_q[0]$_DFF_P_  (
    .CLK(clk),
    .D(din[0]),
    .Q(\u_bank0.addr_q[0] ),
    .RESET_B(_05_)
  );
  sg13g2_dfrbpq_1 \u_bank0.addr_q[1]$_DFF_P_  (
    .CLK(clk),
    .D(\u_bank0.addr_q[0] ),
    .Q(\u_bank0.addr_q[1] ),
    .RESET_B(_05_)
  );
  RM_IHPSG13_1P_4x2_stub \u_bank0.u_macro  (
    .A_ADDR({ \u_bank0.addr_q[1] , \u_bank0.addr_q[0]  }),
    .A_DIN({ _06_, _03_ }),
    .A_BIST_EN(_06_),
    .A_CLK(clk),
    .A_DOUT({ _07_, _08_ })
  );
  sg13g2_nand2_1 _10_ (
    .Y(_01_),
    .A(din[0]),
    .B(_07_)
  );
  sg13g2_inv_1 _11_ (
    .Y(_02_),
    .A(din[1])
  );
  sg13g2_buf_1 _12_ (
    .X(_03_),
    .A(_08_)
  );
  sg13g2_buf_1 _13_ (
    .X(dout),
    .A(\u_engine.acc_q[0] )
  );
  sg13g2_slgcp_1 \u_output.u_clock_gate.u_cell  (
    .GATE(\u_engine.acc_q[1] ),
    .SCE(scan_en),
    .CLK(clk),
    .GCLK(_09_)
  );
  sg13g2_slgcp_1 clockgate$_1 (
    .GATE(\u_engine.acc_q[0] ),
    .SCE(_01_),
    .CLK(clk),
    .GCLK(_10_)
  );
endmodule
