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

# Nets that the ECO changed against the routed layout it started from, for the path check
if { [file exists $results/6_final_pre_eco.def] } {
  set before [eco_def_nets $results/6_final_pre_eco.def]
  set touched {}
  dict for {name statement} [eco_def_nets $results/6_eco.def] {
    if { ![dict exists $before $name] || [dict get $before $name] ne $statement } {
      lappend touched $name
    }
  }
  set channel [open $results/6_eco_touched.txt w]
  puts $channel [join $touched "\n"]
  close $channel
  puts "Nets changed by the ECO: [llength $touched]"
}

write_db $results/6_final.odb
file copy -force $results/6_eco.def $results/6_final.def
puts "ECO layout clean: 6_final.def and 6_final.odb written"
