-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/product/cfr2l.sv
rtl/cfr_pkg.sv
rtl/cfr_clock_gate.sv
rtl/cfr_cordic_vector.sv
rtl/cfr_cordic_rotate.sv
rtl/cfr_clip_lane.sv
rtl/cfr_clipper.sv
tests/unit/clipper/tb_cfr_clipper.sv
