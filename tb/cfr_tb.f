+define+FUNCTIONAL
-timescale 1ns/1ps
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
-v ${PDK_ROOT}/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/product/cfr.sv
rtl/cfr_pkg.sv
rtl/cfr_sync.sv
rtl/cfr_reset_sync.sv
rtl/cfr_clock_gate.sv
rtl/cfr_bank_mem.sv
rtl/cfr_table_mem.sv
rtl/cfr_polar_mem.sv
rtl/absent/cfr_polar_wide.sv
rtl/cfr_reg_port.sv
rtl/cfr_reg_file.sv
rtl/cfr_loader.sv
rtl/cfr_sequencer.sv
rtl/cfr_fft_addr.sv
rtl/cfr_bank_xbar.sv
rtl/cfr_twiddle.sv
rtl/cfr_cmul.sv
rtl/cfr_butterfly.sv
rtl/cfr_projection.sv
rtl/cfr_fft_engine.sv
rtl/cfr_cordic_vector.sv
rtl/cfr_cordic_rotate.sv
rtl/cfr_clip_lane.sv
rtl/cfr_clipper.sv
rtl/cfr_output.sv
rtl/cfr_top.sv
tb/cfr_tb_protocol.sv
tb/cfr_tb.sv
