// Hand-made netlist for the power report's test: a clock port, a root buffer, an RTL gate, a
// synthesis gate, a free-clock flop and one SRAM.
module top (core_clk, reg_clk, d, q);
  input core_clk;
  input reg_clk;
  input d;
  output q;
  wire clknet_0;
  wire gclk_rtl;
  wire gclk_syn;
  sg13g2_buf_8 clkbuf_0 (.A(core_clk),
    .X(clknet_0));
  sg13g2_slgcp_1 \u_engine.u_clock_gate.u_cell  (.GATE(d),
    .SCE(d),
    .CLK(clknet_0),
    .GCLK(gclk_rtl));
  sg13g2_slgcp_1 clockgate$_1 (.GATE(d),
    .SCE(d),
    .CLK(clknet_0),
    .GCLK(gclk_syn));
  sg13g2_sdfrbpq_1 \u_engine.a_q$_DFF_P_  (.Q(q),
    .CLK(gclk_rtl),
    .D(d));
  sg13g2_sdfrbpq_1 \u_bank0.b_q$_DFF_P_  (.Q(q),
    .CLK(gclk_syn),
    .D(d));
  sg13g2_sdfrbpq_1 \u_bank0.c_q$_DFF_P_  (.Q(q),
    .CLK(clknet_0),
    .D(d));
  sg13g2_nand2_1 _1_ (.A(d),
    .B(d),
    .Y(q));
  RM_IHPSG13_1P_TEST \u_store.u_macro  (.A_CLK(clknet_0),
    .A_MEN(d),
    .A_WEN(d),
    .A_REN(d),
    .A_DOUT({ q, q }));
endmodule
