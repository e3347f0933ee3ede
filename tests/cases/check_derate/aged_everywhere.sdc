# Aging at every role, the fast one included, and no late net derate

create_clock -name core_clk -period 8.398 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -net_delay 0.95
