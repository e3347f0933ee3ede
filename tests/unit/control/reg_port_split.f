-timescale 1ns/1ps
rtl/product/cfr.sv
rtl/cfr_pkg.sv
rtl/cfr_sync.sv
rtl/cfr_reset_sync.sv
rtl/cfr_reg_port.sv
tests/unit/control/reg_port_split_tb.sv
