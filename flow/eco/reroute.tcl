# Repeat round of the clock trunk ECO
# A neighbour that the router moved in the last round can meet a wide trunk piece, since the router
# sees the trunk with its own tapers. This round checks the ECO layout and routes the signal nets in
# any violation again; on a clean layout it changes nothing.

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] reroute_lib.tcl]

eco_read_layout $results/6_eco.def

lassign [eco_trunk_neighbours $reports/6_eco_round_drc.rpt] violations repair trunk_only
if { $trunk_only != {} } {
  error "Trunk violations with no signal net to move, on $trunk_only"
}
puts "Router violations after the last round: $violations"
if { $violations > 0 } {
  puts "Signal nets routed again beside the trunk: [llength $repair] ($repair)"
  eco_reroute $results/6_eco.def $repair $results/6_eco.def $reports 6_eco_round
}
