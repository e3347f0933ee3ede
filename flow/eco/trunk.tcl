# Clock trunk ECO on the routed layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]

proc unescaped { name } {
  string map {\\ {}} $name
}

# Trunk pieces on Metal4 and Metal5 at the rule's width
# The router tapers a rule net to the default width for the last few microns before a pin, and the DEF
# marks those pieces TAPER. Dropping the keyword on the trunk's Metal4 and Metal5 wires lets the rule's
# width apply. Patches and vias keep theirs, because they only serve the pin access.
# A piece shorter than the rule's width only joins a via to the wire beside it. With the rule's
# half-width extension it would reach 0.2 um past both, closer to a macro or strap than the rule
# allows, so it is written with no extension.
set source_def [open $results/6_final_pre_eco.def]
set target_def [open $results/6_eco_untapered.def w]
set trunk_width 0
set trunk_net 0
set untapered 0
set slivers 0
while { [gets $source_def line] >= 0 } {
  regexp {^\s*\+ LAYER Metal4 WIDTH (\d+) SPACING} $line -> trunk_width
  if { [regexp {^\s*- } $line] } {
    set trunk_net 0
  }
  if { [string first "NONDEFAULTRULE clock_trunk" $line] >= 0 } {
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

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $results/6_eco_untapered.def

# Spacing against the wide pieces
set violations [layout_route_check $reports/6_eco_untapered_drc.rpt]
puts "Router violations with the trunk untapered: $violations"
set block [ord::get_db_block]
set repair {}
set report [open $reports/6_eco_untapered_drc.rpt]
while { [gets $report line] >= 0 } {
  if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
    continue
  }
  set signal {}
  foreach source $sources {
    if { ![regexp {^net:(.+)$} $source -> name] } {
      continue
    }
    set net [$block findNet $name]
    if { $net != "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] == "NULL" } {
      lappend signal $name
    }
  }
  if { $signal == {} } {
    error "Trunk violation with no signal net to move: $line"
  }
  lappend repair {*}$signal
}
close $report
set repair [lsort -unique $repair]
puts "Signal nets routed again beside the trunk: [llength $repair] ($repair)"

# A port's net has the port's name, so statements are matched in the NETS section alone.
proc def_section { line section } {
  if { [regexp {^NETS\s} $line] } {
    return nets
  }
  if { [regexp {^END NETS} $line] } {
    return ""
  }
  return $section
}

# Neighbours routed again
# The router writes every rule net back with its own tapers, so every other net is taken from its
# output and put into the untapered DEF. It can move nets beside the ones it was given, so taking only
# those left a rerouted net against a neighbour's old wires.
if { $repair == {} } {
  file copy -force $results/6_eco_untapered.def $results/6_eco.def
  puts "Untapered DEF with no net routed again: $results/6_eco.def"
} else {
  foreach name $repair {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/6_eco_route_drc.rpt
  write_def $results/6_eco_rerouted.def

  set routed [dict create]
  set rerouted_def [open $results/6_eco_rerouted.def]
  set statement ""
  set section ""
  while { [gets $rerouted_def line] >= 0 } {
    set section [def_section $line $section]
    if { $section == "nets" && $statement == "" && [regexp {^\s*- (\S+)} $line -> name] } {
      set statement $line
    } elseif { $statement != "" } {
      append statement "\n" $line
    }
    if { $statement != "" && [regexp {;\s*$} $line] } {
      if { [string first "NONDEFAULTRULE clock_trunk" $statement] < 0 } {
        dict set routed [unescaped $name] $statement
      }
      set statement ""
    }
  }
  close $rerouted_def

  set source_def [open $results/6_eco_untapered.def]
  set target_def [open $results/6_eco.def w]
  set skipping 0
  set section ""
  set changed 0
  set original ""
  while { [gets $source_def line] >= 0 } {
    set section [def_section $line $section]
    if { $section == "nets" && !$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $routed [unescaped $name]] } {
      set skipping 1
      set original $line
    } elseif { $skipping } {
      append original "\n" $line
    }
    if { $skipping } {
      if { [regexp {;\s*$} $line] } {
        set skipping 0
        set replacement [dict get $routed [unescaped $name]]
        if { $replacement != $original } {
          incr changed
        }
        puts $target_def $replacement
      }
      continue
    }
    puts $target_def $line
  }
  close $source_def
  close $target_def
  puts "Untapered DEF with $changed signal nets routed again: $results/6_eco.def"
}
