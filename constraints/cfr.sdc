# cfr_top constraints for the functional and scan shift modes

# Mode and corner role
# Sign-off and synthesis name their mode. The layout flow names none, and then gets the functional
# clocks and budgets with both test inputs left free, so that its repair also sees the shift paths.
set mode layout
if {[info exists ::sdc_mode]} {
    set mode $::sdc_mode
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
set role slow
if {[info exists ::sdc_role]} {
    set role $::sdc_role
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
    set role $::env(SIGNOFF_ROLE)
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set reg_period 40.0
} else {
    set core_period 8.398
    set reg_period 20.0
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set core_setup_uncertainty 0.25
set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks core_clk]
set reg_setup_uncertainty 0.6
set_clock_uncertainty -setup $reg_setup_uncertainty [get_clocks reg_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# SRAM clock pins
# The memories' fast view is characterized at -55 C and the cells' at -40 C, and an SRAM's hold
# requirement grows with temperature. Their clock pins get 0.06 ns more hold uncertainty, which
# covers the 15 degrees by the bound derived in the plan.
# Uncertainty given at a pin takes the place of its clock's on both sides, so the pins get setup
# uncertainty too: with hold alone they would be timed with none. Every SRAM is on core_clk, whose
# 0.25 ns synthesis and the layout flow take. Where a mode is named (sign-off, the views) the pins
# get 0.6 ns, the larger of the two clocks' values, because the sign-off's uncertainty check judges
# a pin's setup uncertainty against the bound of every clock, reg_clk's among them. The SRAM inputs
# have over 4 ns of setup slack, so the larger margin has nothing to act on; given to synthesis and
# the layout flow as well, it changed their netlists and layouts for no timing reason.
set sram_setup_uncertainty [expr {max($core_setup_uncertainty, $reg_setup_uncertainty)}]
if {$mode eq "layout" || ([info exists ::sdc_stage] && $::sdc_stage eq "synthesis")} {
    set sram_setup_uncertainty $core_setup_uncertainty
}
set sram_clock_pins [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] \
    -filter "name =~ *_CLK"]
set_clock_uncertainty -setup $sram_setup_uncertainty $sram_clock_pins
set_clock_uncertainty -hold 0.11 $sram_clock_pins

# Polar read of the 1024x64 store
# Only cfr1k has this macro. Its clock to A_DOUT takes about 8.2 ns at the slow corner with aging,
# more than one cycle, so the wrapper reads in two: the macro samples the address at the end of
# cycle 0, is idle (A_MEN low) in cycle 1, and u_polar.rdata takes A_DOUT at the end of cycle 2.
# The assertions in rtl/cfr_polar_wide.sv prove both the two-cycle capture and the idle cycle.
# Setup therefore gets two cycles on these paths alone, and hold stays at the launch edge.
# Synthesis reads the read arc as disabled instead. An exception on these paths kept it from turning
# the wrapper's enables into clock gates (109 registers stayed on the free clock, 0.8 mW more on the
# workload), and a one-cycle read made it relax the whole of core_clk.
set polar_wide [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist"]
if {[llength $polar_wide] > 0 && [info exists ::sdc_stage] && $::sdc_stage eq "synthesis"} {
    set_disable_timing -from A_CLK -to A_DOUT $polar_wide
} elseif {[llength $polar_wide] > 0} {
    set polar_clock [get_pins -of_objects $polar_wide -filter "name == A_CLK"]
    set polar_dout [get_pins -of_objects $polar_wide -filter "name =~ A_DOUT*"]
    set polar_capture [get_pins -of_objects [get_cells -hierarchical {u_polar.rdata*}] -filter "name == D"]
    set_multicycle_path 2 -setup -from $polar_clock -through $polar_dout -to $polar_capture
    # Hold of the same paths stays one cycle back, at the launch edge.
    set_multicycle_path 1 -hold -from $polar_clock -through $polar_dout -to $polar_capture
}

# Test controls
if {$mode eq "shift"} {
    # The tester holds test_mode and scan_en high for the whole shift, which bypasses the reset
    # synchronizers and opens every clock gate.
    set_case_analysis 1 [get_ports {test_mode scan_en}]
} elseif {$mode eq "func"} {
    # Both test inputs are tied low in the exciter, so functional timing sees no scan or bypass path.
    set_case_analysis 0 [get_ports {test_mode scan_en}]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Design rules
set_max_transition 0.8 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]

# On-chip variation
set late_cell_derate 1.05
if {$role eq "slow"} {
    # End-of-life aging adds 6% to every cell delay at the slow corner, on top of the 5% OCV
    # (1.05 x 1.06).
    set late_cell_derate 1.113
}
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay $late_cell_derate
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside [at_mean_arrival reg_clk]

if {$mode eq "shift"} {
    set framer_ns [expr {0.3 * $core_period}]
    set strobe_ns $framer_ns
    set modulator_ns $framer_ns
    set register_ns [expr {0.3 * $reg_period}]
    set core_test_ns $framer_ns
    set reg_test_ns $register_ns
} else {
    set framer_ns 3.8
    set strobe_ns 3.0
    set modulator_ns 4.6
    set register_ns 8.0
    set core_test_ns [expr {0.5 * $core_period}]
    set reg_test_ns [expr {0.5 * $reg_period}]
}

proc port_input {outside budget ports} {
    set_input_delay {*}$outside -max $budget $ports
    set_input_delay {*}$outside -min 0.0 $ports
}

proc port_output {outside budget ports} {
    set_output_delay {*}$outside -max $budget $ports
    set_output_delay {*}$outside -min 0.0 $ports
}

# Framer stream and symbol strobe, west edge
port_input $core_outside $framer_ns [get_ports {frm_valid frm_data[*] frm_last}]
port_output $core_outside $framer_ns [get_ports frm_ready]
port_input $core_outside $strobe_ns [get_ports sym_strobe]

# Modulator stream, east edge
port_output $core_outside $modulator_ns [get_ports {mod_valid mod_env[*] mod_phase[*] mod_first}]

# Register port, south edge
port_input $reg_outside $register_ns [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
port_output $reg_outside $register_ns [get_ports {reg_rdata[*] reg_ack reg_err}]

# Scan chains, eight on core_clk and one on reg_clk
set core_chains {0 1 2 3 4 5 6 7}
port_input $core_outside $core_test_ns [get_ports [lmap bit $core_chains {format {scan_in[%d]} $bit}]]
port_output $core_outside $core_test_ns [get_ports [lmap bit $core_chains {format {scan_out[%d]} $bit}]]
port_input $reg_outside $reg_test_ns [get_ports {scan_in[8]}]
port_output $reg_outside $reg_test_ns [get_ports {scan_out[8]}]

# Test controls
# Both are timed against core_clk alone. Their few paths into reg_clk registers then fall under the
# core_clk to reg_clk bound below, which a reg_clk budget of half its period would not fit in.
port_input $core_outside $core_test_ns [get_ports {test_mode scan_en}]

# Asynchronous resets
# Both resets assert asynchronously and release through a synchronizer in each domain they reach,
# so their pins have no clock. Bound every path from them instead, well inside one core_clk period.
# In scan test the same bound covers the bypass from each pin to every register of its domain.
# Synthesis reads the bound as an input delay of the pin's own clock that leaves the same 8 ns: the
# reset pins reach every register enable through the registers' reset-to-output arcs, and synthesis
# turns no enable into a clock gate where a path with an exception reaches it (the synthesis record
# in runs/synthesis.rst shows 638 bits kept off the gates that way). Layout and sign-off read the
# exception.
if {[info exists ::sdc_stage] && $::sdc_stage eq "synthesis"} {
    set_input_delay [expr {$core_period - 8.0}] -clock core_clk [get_ports core_rst_n]
    set_input_delay [expr {$reg_period - 8.0}] -clock reg_clk [get_ports reg_rst_n]
} else {
    set_max_delay 8.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
    # A synchronizer needs no hold check on its asynchronous reset, and the pin has no clock to
    # check it against.
    set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
}

# Crossings between reg_clk and core_clk
# The clocks are asynchronous. Every reg_clk to core_clk path is the request level into a
# synchronizer or a request field that holds still while the request is high. Bound them below one
# core_clk period, so that a field settles before the synchronized request can be seen.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# Every core_clk to reg_clk path is the acknowledge level into a synchronizer, or response data and
# error flag that hold still while the acknowledge is high. The same bound keeps them well inside
# one reg_clk period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# Hold between unrelated clocks has no fixed edge to check against. The request synchronizer and
# the held request fields cover it instead.
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge synchronizer and the held response cover hold in this direction, as no edge relation exists.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
