# Signal nets beside the wide trunk pieces routed again, shared by the trunk ECO and its repeat rounds

proc unescaped { name } {
  string map {\\ {}} $name
}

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

# The loaded layout's router violations against the trunk, and the signal nets in them
proc eco_trunk_neighbours { report } {
  set violations [layout_route_check $report]
  set block [ord::get_db_block]
  set repair {}
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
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
  close $channel
  return [list $violations [lsort -unique $repair]]
}

# Neighbours routed again
# The router writes every rule net back with its own tapers, so every other net is taken from its
# output and put into the loaded DEF. It can move nets beside the ones it was given, so taking only
# those left a rerouted net against a neighbour's old wires, and a moved neighbour can still meet a
# wide trunk piece, which the next round takes up.
proc eco_reroute { source repair target reports stem } {
  set block [ord::get_db_block]
  if { $repair == {} } {
    file copy -force $source $target
    puts "DEF with no net routed again: $target"
    return
  }
  foreach name $repair {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/${stem}_route_drc.rpt
  set rerouted [file rootname $target]_rerouted.def
  write_def $rerouted

  set routed [dict create]
  set rerouted_def [open $rerouted]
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

  set spliced $target.part
  set source_def [open $source]
  set target_def [open $spliced w]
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
  file rename -force $spliced $target
  puts "DEF with $changed signal nets routed again: $target"
}
