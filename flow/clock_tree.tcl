# Clock network walks and figures, shared by the clock tree and routing hooks

set ::clock_tree_cells {sg13g2_buf_* sg13g2_inv_* sg13g2_*lgcp_*}

proc clock_tree_cell { inst } {
  set master [[$inst getMaster] getName]
  foreach pattern $::clock_tree_cells {
    if { [string match $pattern $master] } {
      return 1
    }
  }
  return 0
}

# A clock gate that drives registers alone, with no tree behind it, is a leaf of the tree like a
# register: the clock gates that synthesis adds for a few registers each are such leaves.
proc clock_leaf_gate { inst } {
  if { ![string match *lgcp* [[$inst getMaster] getName]] } {
    return 0
  }
  set net [[$inst findITerm GCLK] getNet]
  if { $net == "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] && [clock_tree_cell [$iterm getInst]] } {
      return 0
    }
  }
  return 1
}

# Nets of a clock network from its port, as {net sinks} pairs
# Buffers, inverters and clock gates pass the walk on; every other load is a sink, and so is a leaf
# clock gate, which the walk still passes.
proc clock_network { port } {
  set block [ord::get_db_block]
  set start [[$block findBTerm $port] getNet]
  set found {}
  set queue [list $start]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set sinks 0
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [clock_tree_cell $inst] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
        if { [clock_leaf_gate $inst] } {
          incr sinks
        }
      } else {
        incr sinks
      }
    }
    lappend found $net $sinks
  }
  return $found
}

# The trunk is every net of the network that drives a buffer, an inverter or a clock gate with a
# tree behind it. A net that also reaches registers, beside a gate with a buffer behind it, is
# trunk too; leaf clock gates count as registers.
proc clock_trunk_nets { } {
  set trunk {}
  foreach port {core_clk reg_clk} {
    foreach {net sinks} [clock_network $port] {
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] && [clock_tree_cell [$iterm getInst]] && ![clock_leaf_gate [$iterm getInst]] } {
          lappend trunk $net
          break
        }
      }
    }
  }
  return $trunk
}

# Latency midway between early and late, as the port budgets count it
proc clock_pin_latency { pin clock corner } {
  with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
  if { [regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late] } {
    return [expr { ($early + $late) / 2.0 }]
  }
  return ""
}

# The clock gate nearest above each sink of a network, by instance name: the RTL's gates by name,
# the gates that synthesis adds by the unit of their registers, and "free clock" for none.
proc clock_sink_gates { port } {
  set block [ord::get_db_block]
  set found [dict create]
  set queue [list [list [[$block findBTerm $port] getNet] "free clock"]]
  set seen [dict create]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net gate
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [clock_tree_cell $inst] } {
        set below $gate
        if { [string match *lgcp* [[$inst getMaster] getName]] } {
          set below [$inst getName]
        }
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [list [$output getNet] $below]
          }
        }
      } else {
        dict set found [$inst getName] $gate
      }
    }
  }
  return $found
}

proc clock_gate_group { gate sink } {
  if { $gate == "free clock" } {
    return $gate
  }
  # The RTL's gates are the cell u_cell of a clock gate wrapper and its copies in the bays
  # (clock_bays.tcl); synthesis names its own.
  if { [regsub {\.u_cell(_\w+)?$} $gate {} wrapper] } {
    return "RTL gate [string map {\\ {}} $wrapper]"
  }
  return "synthesis gates, [lindex [split $sink .] 0]"
}

proc clock_report { {corner slow} } {
  set block [ord::get_db_block]
  puts "Clock tree figures at the $corner corner"
  foreach clock {core_clk reg_clk} {
    set latencies {}
    set macros {}
    set gates [clock_sink_gates $clock]
    set groups [dict create]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
      set inst [$block findInst [get_full_name [$pin instance]]]
      set name [$inst getName]
      set master [$inst getMaster]
      set latency [clock_pin_latency $pin $clock $corner]
      if { $latency == "" } {
        continue
      }
      if { [$master isBlock] } {
        lappend macros [get_full_name $pin] $latency
      } elseif { ![string match *lgcp* [$master getName]] } {
        lappend latencies $latency
        if { [dict exists $gates $name] } {
          dict lappend groups [clock_gate_group [dict get $gates $name] $name] $latency
        }
      }
    }
    set count [llength $latencies]
    set mean [expr { [tcl::mathop::+ {*}$latencies] / $count }]
    set low [tcl::mathfunc::min {*}$latencies]
    set high [tcl::mathfunc::max {*}$latencies]
    set far 0
    foreach latency $latencies {
      if { abs($latency - $mean) > 0.3 } {
        incr far
      }
    }
    puts [format "  %-8s %5d registers, latency %.3f to %.3f ns, mean %.3f ns, %d over 0.3 ns from the mean" \
      $clock $count $low $high $mean $far]
    foreach {pin latency} $macros {
      puts [format "  %-8s %-28s %.3f ns, %+.3f ns from the mean" $clock $pin $latency [expr { $latency - $mean }]]
    }
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      set group_mean [expr { [tcl::mathop::+ {*}$values] / [llength $values] }]
      puts [format "  %-8s %-36s %5d registers, latency %.3f to %.3f ns, mean %+.3f ns from the clock's" \
        $clock $group [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [expr { $group_mean - $mean }]]
    }
  }
}

# Slew and fanout over every pin of the networks, the worst of all corners
proc clock_limits { } {
  set worst_slew 0.0
  set worst_pin ""
  set worst_fanout 0
  set nets 0
  foreach port {core_clk reg_clk} {
    foreach {net sinks} [clock_network $port] {
      incr nets
      set fanout 0
      foreach iterm [$net getITerms] {
        if { [$iterm isInputSignal] } {
          incr fanout
        }
        set pin [get_pins -quiet [$iterm getName]]
        if { $pin == "" } {
          continue
        }
        foreach property {slew_max_rise slew_max_fall} {
          set slew [get_property $pin $property]
          if { $slew > $worst_slew } {
            set worst_slew $slew
            set worst_pin [$iterm getName]
          }
        }
      }
      set worst_fanout [expr { max($worst_fanout, $fanout) }]
    }
  }
  puts [format "Clock networks: %d nets, largest fanout %d, worst slew %.3f ns at %s" $nets $worst_fanout $worst_slew $worst_pin]
}
