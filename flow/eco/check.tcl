# Router check and database of the ECO layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] reroute_lib.tcl]

eco_read_layout $results/6_eco.def

set violations [layout_route_check $reports/6_eco_drc.rpt]
if { $violations > 0 } {
  error "ECO layout has $violations router violations, see $reports/6_eco_drc.rpt"
}
set faults [layout_wiring_faults]
if { $faults > 0 } {
  error "ECO layout has $faults wiring faults"
}

write_db $results/6_final.odb
file copy -force $results/6_eco.def $results/6_final.def
puts "ECO layout clean: 6_final.def and 6_final.odb written"
