# Early branches of the standing tree delayed by a buffer ahead of them

# The tree builder balances the clock gates that synthesis adds, and the leaves of free registers, as
# if each were one register, and leaves some of them 0.1 to 0.2 ns ahead of the registers' median.
# On cfr2l run 4 these were the loader's and the twiddle requests' free registers and bank 2's write
# port, the earliest of the core at sign-off. The rounds that even the tree out judge a skew that
# counts the SRAM pins' lead and the gates' own early clocks, and leave these branches alone. A
# branch whose registers arrive more than a half window ahead of the median gets a buffer in front
# of its topmost cell, the one that serves that branch alone.

proc pad_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc pad_clock_input { inst } {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if { $iterm != "NULL" } {
      return $iterm
    }
  }
  return "NULL"
}

# Topmost pin that serves a register's branch alone: its leaf driver's input, unless that leaf also
# clocks a macro, and above it every cell whose output has no other load
proc pad_branch_point { iterm } {
  set point $iterm
  set first 1
  while { 1 } {
    set net [$point getNet]
    set loads [pad_loads $net]
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || ![clock_tree_cell $driver] } {
      return $point
    }
    if { [llength $loads] != 1 } {
      if { !$first } {
        return $point
      }
      foreach load $loads {
        if { [[[$load getInst] getMaster] isBlock] } {
          return $point
        }
      }
    }
    set input [pad_clock_input $driver]
    if { $input == "NULL" } {
      return $point
    }
    set point $input
    set first 0
  }
}

# One round at the slow corner; returns the number of branches padded
proc clock_pad { half_ns buffer } {
  set block [ord::get_db_block]
  set latency [dict create]
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    set master [$inst getMaster]
    if { [string match *lgcp* [$master getName]] || [$master isBlock] } {
      continue
    }
    set value [clock_pin_latency $pin core_clk slow]
    if { $value != "" } {
      dict set latency [get_full_name $pin] $value
    }
  }
  set sorted [lsort -real [dict values $latency]]
  set centre [lindex $sorted [expr { [llength $sorted] / 2 }]]
  set bound [expr { $centre - $half_ns }]
  puts [format "Clock padding: %d registers, %.3f to %.3f ns, median %.3f ns, bound %.3f ns" [llength $sorted] \
    [lindex $sorted 0] [lindex $sorted end] $centre $bound]

  set early [dict create]
  set points [dict create]
  dict for {name value} $latency {
    if { $value >= $bound } {
      continue
    }
    regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    if { $iterm == "NULL" } {
      error "Clock padding: no pin $name in the database"
    }
    set point [pad_branch_point $iterm]
    dict set points [$point getName] $point
    dict lappend early [$point getName] $value
  }

  dict for {point_name values} $early {
    lassign [plan_inst_center [[dict get $points $point_name] getInst]] x y
    insert_buffer -buffer_cell $buffer -load_pins [list $point_name] -location [list $x $y] \
      -buffer_name clkpad -net_name clknet_pad
    puts [format "  %-50s %d registers from %.3f ns: buffer ahead" $point_name [llength $values] \
      [tcl::mathfunc::min {*}$values]]
  }
  puts "Clock padding: [dict size $early] branches"
  return [dict size $early]
}
