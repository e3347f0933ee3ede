# Antenna repair on the global routes

# Every repair gives each tied SRAM pin a tie cell of its own again, so after the last one the ties
# are shared once more and their nets routed anew.
global_route -start_incremental

# Hold repair runs after the stock slew repair and can leave a delay cell driving a long wire: one
# into an SRAM's address pin read 0.90 ns at sign-off against the limit of 0.8 ns. Slew is repaired
# once more behind it, before the ties are shared.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN)
source [file join [file dirname [info script]] ties.tcl]
detailed_placement
global_route -end_incremental

# A margin below the rules' ratios covers what the detailed routes add beyond the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
