# Netlist and constraints of the ECO layout, as the flow's final report writes them

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
write_verilog $::env(RESULTS_DIR)/6_final.v -remove_cells [find_physical_only_masters]
