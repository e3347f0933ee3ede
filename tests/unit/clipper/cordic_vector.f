rtl/cfr_cordic_vector.sv
tests/unit/clipper/tb_cfr_cordic_vector.sv
