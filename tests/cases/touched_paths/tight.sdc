# Stand-in constraints with a core_clk period that no register to register path meets
create_clock -name core_clk -period 0.2 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
