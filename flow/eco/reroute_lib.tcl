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
  set trunk_only {}
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { ![regexp {^\s*srcs:(.*)$} $line -> sources] } {
      continue
    }
    set signal {}
    set rule {}
    foreach source $sources {
      if { ![regexp {^net:(.+)$} $source -> name] } {
        continue
      }
      set net [$block findNet $name]
      if { $net != "NULL" && ![$net isSpecial] && [$net getNonDefaultRule] == "NULL" } {
        lappend signal $name
      } elseif { $net != "NULL" && [$net getNonDefaultRule] != "NULL" } {
        lappend rule $name
      }
    }
    if { $signal == {} && $rule == {} } {
      error "Trunk violation with no signal or trunk net: $line"
    }
    if { $signal == {} } {
      lappend trunk_only {*}$rule
    }
    lappend repair {*}$signal
  }
  close $channel
  return [list $violations [lsort -unique $repair] [lsort -unique $trunk_only]]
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
  # A net that a round before routed into the same violation is kept off Metal4 and Metal5, the
  # trunk's layers, since the router sees the trunk with its tapers and takes the same track again.
  set history $reports/6_eco_rerouted.txt
  set before {}
  if { [file exists $history] } {
    set channel [open $history]
    set before [split [string trim [read $channel]] "\n"]
    close $channel
  }
  set again [lmap name $repair { expr { [lsearch -exact $before $name] >= 0 ? [$block findNet $name] : [continue] } }]
  if { $again != {} } {
    layout_net_layers $again Metal2-Metal3
    puts "Nets kept below the trunk's layers: [llength $again]"
  }
  set channel [open $history a]
  puts $channel [join $repair "\n"]
  close $channel

  foreach name $repair {
    odb::dbWire_destroy [[$block findNet $name] getWire]
  }
  detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
    -output_drc $reports/${stem}_route_drc.rpt
  set rerouted [file rootname $target]_rerouted.def
  write_def $rerouted
  set names {}
  dict for {name statement} [eco_def_nets $rerouted] {
    if { [string first "NONDEFAULTRULE clock_trunk" $statement] < 0 } {
      lappend names $name
    }
  }
  eco_splice_nets $source $rerouted $names $target
}

# Layout read from a DEF with the flow's LEFs
proc eco_read_layout { def } {
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
  read_def $def
}

# Statements of the NETS section by net name
proc eco_def_nets { path } {
  set nets [dict create]
  set channel [open $path]
  set statement ""
  set section ""
  while { [gets $channel line] >= 0 } {
    set section [def_section $line $section]
    if { $section == "nets" && $statement == "" && [regexp {^\s*- (\S+)} $line -> name] } {
      set statement $line
    } elseif { $statement != "" } {
      append statement "\n" $line
    }
    if { $statement != "" && [regexp {;\s*$} $line] } {
      dict set nets [unescaped $name] $statement
      set statement ""
    }
  }
  close $channel
  return $nets
}

# The named nets' statements from a routed DEF put into a copy of the source DEF. A net that the
# source lacks is added at the end of its NETS section, and the section's count follows.
proc eco_splice_nets { source routed names target } {
  set routed_nets [eco_def_nets $routed]
  set taken [dict create]
  foreach name $names {
    dict set taken [unescaped $name] [dict get $routed_nets [unescaped $name]]
  }
  set source_nets [eco_def_nets $source]
  set added [lmap name [dict keys $taken] { expr { [dict exists $source_nets $name] ? [continue] : $name } }]

  set spliced $target.part
  set source_def [open $source]
  set target_def [open $spliced w]
  set skipping 0
  set section ""
  set changed 0
  set original ""
  while { [gets $source_def line] >= 0 } {
    set section [def_section $line $section]
    if { [regexp {^NETS (\d+) ;} $line -> count] } {
      set line "NETS [expr { $count + [llength $added] }] ;"
    }
    if { [regexp {^END NETS} $line] } {
      foreach name $added {
        puts $target_def [dict get $taken $name]
      }
    }
    if { $section == "nets" && !$skipping && [regexp {^\s*- (\S+)} $line -> name] && [dict exists $taken [unescaped $name]] } {
      set skipping 1
      set original $line
    } elseif { $skipping } {
      append original "\n" $line
    }
    if { $skipping } {
      if { [regexp {;\s*$} $line] } {
        set skipping 0
        set replacement [dict get $taken [unescaped $name]]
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
  puts "DEF with $changed nets routed again and [llength $added] added: $target"
}

# Cells renamed in a DEF, in their COMPONENTS statement and in every pin reference. The DEF keeps
# a bus bit's brackets escaped, so the new names are escaped the same way.
proc eco_rename_cells { path renames } {
  if { [dict size $renames] == 0 } {
    return
  }
  set escaped [dict create]
  dict for { old new } $renames {
    dict set escaped $old [string map {[ \\[ ] \\]} $new]
  }
  set source [open $path]
  set target [open $path.part w]
  set count 0
  while { [gets $source line] >= 0 } {
    if { [regexp {^(\s*- )(\S+)( .*)$} $line -> head name tail] && [dict exists $escaped [unescaped $name]] } {
      set line "$head[dict get $escaped [unescaped $name]]$tail"
      incr count
    }
    if { [string first "( " $line] >= 0 } {
      dict for { old new } $escaped {
        set pattern "( [string map {[ \\[ ] \\]} $old] "
        if { [string first $pattern $line] >= 0 } {
          set line [string map [list $pattern "( $new "] $line]
          incr count
        }
      }
    }
    puts $target $line
  }
  close $source
  close $target
  file rename -force $path.part $path
  puts "Cells renamed: [dict size $renames] ([expr { $count }] statements changed)"
}
