+define+FUNCTIONAL
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
-v $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_1024x64_c2_bm_bist.v
rtl/product/cfr1k.sv
rtl/cfr_pkg.sv
rtl/cfr_clock_gate.sv
rtl/absent/cfr_polar_mem.sv
rtl/cfr_polar_wide.sv
rtl/cfr_output.sv
tests/unit/output/tb_cfr_output.sv
