# Antenna repair on the global routes

# A margin below the rules' ratios covers what the detailed routes add beyond the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
