// Stand-in for cfr_top with one register between two ports, for flow/views/check_sdc.tcl
module stub (core_clk, reg_clk, core_rst_n, test_mode, scan_en, din, dout);
  input core_clk;
  input reg_clk;
  input core_rst_n;
  input test_mode;
  input scan_en;
  input din;
  output dout;

  sg13g2_dfrbpq_1 flop (.CLK(core_clk), .D(din), .RESET_B(core_rst_n), .Q(dout));
endmodule
