# The good constraints with two faults: reg_clk has setup uncertainty alone, and the register's
# clock pin hold uncertainty alone
create_clock -name core_clk -period 8.3980 [get_ports {core_clk}]
create_clock -name reg_clk -period 20.0000 [get_ports {reg_clk}]
set_clock_uncertainty -setup 0.2500 core_clk
set_clock_uncertainty -hold 0.0500 core_clk
set_clock_uncertainty -setup 0.6000 reg_clk
set_clock_uncertainty -hold 0.1100 [get_pins {flop/CLK}]
set_input_delay 3.8000 -clock [get_clocks {core_clk}] -max [get_ports {din}]
set_output_delay 4.6000 -clock [get_clocks {core_clk}] -max [get_ports {dout}]
set_max_delay -ignore_clock_latency -from [get_ports {core_rst_n}] 8.0000
set_false_path -hold -from [get_ports {core_rst_n}]
set_case_analysis 0 [get_ports {scan_en}]
set_case_analysis 0 [get_ports {test_mode}]
