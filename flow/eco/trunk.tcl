# Clock trunk ECO on the routed layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file delete $reports/6_eco_rerouted.txt
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] reroute_lib.tcl]

# Trunk pieces on Metal4 and Metal5 at the rule's width
# The router tapers a rule net to the default width for the last few microns before a pin, and the DEF
# marks those pieces TAPER. Dropping the keyword on the trunk's Metal4 and Metal5 wires lets the rule's
# width apply. Patches and vias keep theirs, because they only serve the pin access.
# A piece shorter than the rule's width only joins a via to the wire beside it. With the rule's
# half-width extension it would reach 0.2 um past both, closer to a macro or strap than the rule
# allows, so it is written with no extension.
proc untaper { source target keep } {
  set source_def [open $source]
  set target_def [open $target w]
  set trunk_width 0
  set trunk_net 0
  set untapered 0
  set slivers 0
  while { [gets $source_def line] >= 0 } {
    regexp {^\s*\+ LAYER Metal4 WIDTH (\d+) SPACING} $line -> trunk_width
    if { [regexp {^\s*- (\S+)} $line -> name] } {
      set trunk_net 0
    }
    if { [string first "NONDEFAULTRULE clock_trunk" $line] >= 0 && [lsearch -exact $keep [unescaped $name]] < 0 } {
      set trunk_net 1
    }
    if { $trunk_net
         && [regexp {^(\s*(?:\+ ROUTED|NEW) Metal[45]) TAPER \( ([-0-9]+) ([-0-9]+) \) \( ([-0-9*]+) ([-0-9*]+) \)(\s*;?\s*)$} \
               $line -> head x0 y0 x1 y1 tail] } {
      set length [expr { abs(($x1 eq "*" ? $x0 : $x1) - $x0) + abs(($y1 eq "*" ? $y0 : $y1) - $y0) }]
      if { $trunk_width == 0 } {
        error "No Metal4 width of the clock_trunk rule ahead of the nets"
      }
      if { $length < $trunk_width } {
        set line "$head ( $x0 $y0 0 ) ( $x1 $y1 0 )$tail"
        incr slivers
      } else {
        set line "$head ( $x0 $y0 ) ( $x1 $y1 )$tail"
      }
      incr untapered
    }
    puts $target_def $line
  }
  close $source_def
  close $target_def
  puts "Trunk pieces untapered on Metal4 and Metal5: $untapered, $slivers of them shorter than the rule's width"
}

# A violation between pieces of the trunk alone, such as a notch that two wide pieces of one net
# leave, has no signal net to move. Such a net keeps the router's tapers, and the trunk check then
# reports its tapered pieces. A session reads one layout, so the nets are written to a file and the
# stage runs again (make eco).
set keep_file $results/6_eco_keep_tapered.txt
set keep {}
if { [file exists $keep_file] } {
  set channel [open $keep_file]
  set keep [read -nonewline $channel]
  close $channel
  puts "Trunk nets kept tapered for violations among their own pieces: $keep"
}
untaper $results/6_final_pre_eco.def $results/6_eco_untapered.def $keep
eco_read_layout $results/6_eco_untapered.def

# Spacing against the wide pieces
lassign [eco_trunk_neighbours $reports/6_eco_untapered_drc.rpt] violations repair trunk_only
if { $trunk_only != {} } {
  set channel [open $keep_file w]
  puts $channel [lsort -unique [concat $keep $trunk_only]]
  close $channel
  error "Trunk violations with no signal net to move, on $trunk_only: written to $keep_file"
}
puts "Router violations with the trunk untapered: $violations"
puts "Signal nets routed again beside the trunk: [llength $repair] ($repair)"
eco_reroute $results/6_eco_untapered.def $repair $results/6_eco.def $reports 6_eco
