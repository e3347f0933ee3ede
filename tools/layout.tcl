# laypnr commands behind the layout hooks in flow/

# Tree options, and memory clocks ahead of the register mean by lead_ns
# The tree builder spends skew on data paths unless it is bounded. At 0.2 ns every register stays well
# inside the port budgets' window around the mean clock arrival. With -latency_as_skew the builder
# turns the pin latencies into real skew and then removes them; any other tree builder would keep
# them and time the pins as ideal.
proc layout_tree_options { lead_ns {max_skew_ns 0.2} } {
  append ::env(CTS_ARGS) " -max_skew $max_skew_ns -latency_as_skew"
  set pins [get_pins -of_objects [get_cells -hierarchical *.u_macro] -filter "name =~ *_CLK && name !~ *BIST*"]
  set_clock_latency [expr { -$lead_ns }] $pins
  puts "Memory clock pins built $lead_ns ns early: [llength $pins]"
}

# The standing tree evened out toward the skew limit, each round judged by judge (skew or
# worst_slack), with the register clock pins held to max_slew_ns, before timing repair
proc layout_even_tree { max_skew_ns max_slew_ns judge rounds } {
  repair_clock_tree -max_skew $max_skew_ns -max_slew $max_slew_ns -judge_by $judge -rounds $rounds -more_rounds
}

# Routing layers of single nets, held by the global and the detailed router
proc layout_net_layers { nets layers } {
  set_net_routing -layers $layers [get_nets [lmap net $nets { $net getName }]]
}

# Router violations of the loaded layout, counted without routing
proc layout_route_check { report } {
  detailed_route -check_only -output_drc $report
  set file [open $report]
  set violations [llength [regexp -all -inline -line {^violation type:} [read $file]]]
  close $file
  return $violations
}

# Opens and dead ends by metal alone
proc layout_wiring_faults {} {
  return [check_wiring]
}

# Limits repaired on the extracted routes, one round, hold and setup as they are; nets over
# (100 - slew_margin)% of the slew limit are repaired and routed again
proc layout_repair_routes { slew_margin } {
  repair_routed_timing -rounds 1 -skip_hold -extract_args [list -ext_model_file $::env(RCX_RULES)] \
    -design_args [list -slew_margin $slew_margin]
}

# Edits of a routed design: the session opens before the edits, and the edited cells are then placed,
# their nets routed globally and in detail, and the session closed
proc layout_edit_open {} {
  follow_edits
}

proc layout_edit_route {} {
  set result [follow_edits -detailed]
  global_route -end_incremental
  puts "Edits placed and routed: $result"
}
