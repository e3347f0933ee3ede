-timescale 1ns/1ps
rtl/product/cfr.sv
rtl/cfr_pkg.sv
rtl/cfr_sequencer.sv
tests/unit/control/sequencer_tb.sv
