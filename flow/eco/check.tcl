# Router check and database of the ECO layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_eco.def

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
