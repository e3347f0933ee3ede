# Clock spread and slew on the routed layout, judged on sign-off's parasitics
#
# The tree is built and padded on placement estimates (cts.tcl), and the routed wires move its
# branches by up to 0.08 ns against each other. Judged on the flow's own extraction, release 2.1's
# core spread read 0.270 ns, and sign-off's parasitics gave 0.330 ns against the plan's 0.28 ns; on
# release 1.5 the three lane branches padded at the tree came last in their lane, and its spread read
# 0.159 ns against 0.15 ns. So the routed tree is judged here as the project's clock spread check
# judges the final layout: OpenRCX with the kit's rules (rcx_spef.tcl), the slow corner's wires at
# the sign-off factor, late arrivals with the constraints' derates. Each round then moves the
# branches outside a window of the aimed spread: an early one gets a buffer ahead of it, a late one
# loses a padding buffer above it. On the same parasitics, a signal net with a pin over 90% of the
# slew limit gets a buffer at its driver (balance_slew). The edits are placed and routed, and the
# rounds end once the spreads are within the aims with no such pin, or after the last round.

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] clock_pad.tcl]
source [file join [file dirname [info script]] plan.tcl]

set ::balance_flow [file dirname [info script]]

# The register arrivals of the layout as it stands: a list of {late_ns pin lane}
proc balance_judge { dir } {
  file mkdir $dir
  write_def $dir/layout.def
  write_verilog -remove_cells [find_physical_only_masters] $dir/layout.v
  set env [list CFR_RCX_DEF=$dir/layout.def CFR_RCX_SPEF=$dir/nominal.spef]
  if { [catch { exec env {*}$env openroad -no_init -no_splash -exit [file join $::balance_flow rcx_spef.tcl] \
                  > $dir/extract.log 2>@1 } message] || ![file exists $dir/nominal.spef] } {
    error "Clock balance: extraction failed ($message), see $dir/extract.log"
  }
  # The slow corner's capacitances at the sign-off factor
  set source [open $dir/nominal.spef]
  set target [open $dir/slow.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { !$scaled && [regexp {^\*C_UNIT\s+1\s+PF\s*$} $line] } {
      set line "*C_UNIT $::env(CFR_SLOW_WIRE_SCALE) PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  if { !$scaled } {
    error "Clock balance: no *C_UNIT 1 PF line in $dir/nominal.spef"
  }
  file delete $dir/nominal.spef
  set env [list CLOCK_SPREAD_NETLIST=$dir/layout.v CLOCK_SPREAD_SPEF=$dir/slow.spef CHECK_OUT=$dir \
    CLOCK_SPREAD_SDC=$::env(CFR_SDC)]
  # The check exits 1 on a miss, which is what the rounds are for: its table is read either way.
  catch { exec env {*}$env sta -no_init -no_splash -exit [file join $::env(CFR_ROOT) scripts check_clock_spread.tcl] \
            > $dir/spread.log 2>@1 }
  if { ![file exists $dir/slow_func.tsv] } {
    error "Clock balance: the spread check wrote no table, see $dir/spread.log"
  }
  set registers {}
  set channel [open $dir/slow_func.tsv]
  gets $channel header
  while { [gets $channel line] >= 0 } {
    lassign [split $line "\t"] late early pin cell lane
    if { ![string is double -strict $late] } {
      error "Clock balance: unread line in $dir/slow_func.tsv: $line"
    }
    lappend registers [list $late $pin $lane]
  }
  close $channel
  if { [llength $registers] == 0 } {
    error "Clock balance: no register in $dir/slow_func.tsv"
  }
  # Pins over 90% of the slew limit on the same parasitics
  set env [list SLEW_NETLIST=$dir/layout.v SLEW_SPEF=$dir/slow.spef SLEW_SHARE=0.9 SLEW_OUT=$dir/slew_pins.txt]
  if { [catch { exec env {*}$env sta -no_init -no_splash -exit [file join $::balance_flow slew_pins.tcl] \
                  > $dir/slew.log 2>@1 } message] || ![file exists $dir/slew_pins.txt] } {
    error "Clock balance: the slew pins were not listed ($message), see $dir/slew.log"
  }
  set pins {}
  set channel [open $dir/slew_pins.txt]
  while { [gets $channel line] >= 0 } {
    lappend pins [lindex [split $line "\t"] 0]
  }
  close $channel
  file delete $dir/slow.spef $dir/layout.def
  return [list $registers $pins]
}

proc balance_find_inst { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if { $inst == "NULL" } {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if { $inst == "NULL" } {
    error "Clock balance: no instance $name in the database"
  }
  return $inst
}

# Registers by the net that clocks them: leaf net -> {min max count iterm lanes {lane {min max}}}
proc balance_groups { registers } {
  set groups [dict create]
  foreach entry $registers {
    lassign $entry late pin lane
    regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name
    set iterm [[balance_find_inst $inst_name] findITerm $pin_name]
    set key [[$iterm getNet] getName]
    if { ![dict exists $groups $key] } {
      dict set groups $key [dict create min $late max $late count 0 iterm $iterm lanes [dict create]]
    }
    set group [dict get $groups $key]
    dict set group min [expr { min([dict get $group min], $late) }]
    dict set group max [expr { max([dict get $group max], $late) }]
    dict incr group count
    if { $lane ne "-" } {
      set lanes [dict get $group lanes]
      if { [dict exists $lanes $lane] } {
        lassign [dict get $lanes $lane] low high
        dict set lanes $lane [list [expr { min($low, $late) }] [expr { max($high, $late) }]]
      } else {
        dict set lanes $lane [list $late $late]
      }
      dict set group lanes $lanes
    }
    dict set groups $key $group
  }
  return $groups
}

# The padding buffer that a branch alone passes, from its leaf driver up, or NULL
proc balance_removable_pad { iterm } {
  set net [$iterm getNet]
  set first 1
  while { $net != "NULL" } {
    if { !$first && [llength [pad_loads $net]] != 1 } {
      return "NULL"
    }
    set first 0
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver [$other getInst]
      }
    }
    if { $driver == "NULL" || ![clock_tree_cell $driver] } {
      return "NULL"
    }
    if { [regexp {^clk(pad|bal)} [$driver getName]] } {
      return $driver
    }
    set input [pad_clock_input $driver]
    if { $input == "NULL" } {
      return "NULL"
    }
    set net [$input getNet]
  }
  return "NULL"
}

# Window of the given width over a set of {key min max} spans that asks the fewest edits: a span
# below it costs one buffer, a span above it two where it has a padding buffer to lose, and one that
# has none is kept within it where it can be. Returns {low high}.
proc balance_window { spans width late_cost } {
  set best ""
  set best_cost 0
  foreach candidate $spans {
    set low [lindex $candidate 1]
    set high [expr { $low + $width }]
    set cost 0
    foreach span $spans {
      lassign $span key min max
      if { $min < $low } {
        incr cost
      } elseif { $max > $high } {
        incr cost [dict get $late_cost $key]
      }
    }
    if { $best eq "" || $cost < $best_cost } {
      set best [list $low $high]
      set best_cost $cost
    }
  }
  return $best
}

proc balance_spreads { groups } {
  set core_low 1e9
  set core_high -1e9
  set lanes [dict create]
  dict for {key group} $groups {
    set core_low [expr { min($core_low, [dict get $group min]) }]
    set core_high [expr { max($core_high, [dict get $group max]) }]
    dict for {lane span} [dict get $group lanes] {
      lassign $span low high
      if { [dict exists $lanes $lane] } {
        lassign [dict get $lanes $lane] lane_low lane_high
        set low [expr { min($low, $lane_low) }]
        set high [expr { max($high, $lane_high) }]
      }
      dict set lanes $lane [list $low $high]
    }
  }
  set result [list core [expr { $core_high - $core_low }]]
  foreach lane [lsort -integer [dict keys $lanes]] {
    lassign [dict get $lanes $lane] low high
    lappend result "lane $lane" [expr { $high - $low }]
  }
  return $result
}

# The spans below and above the window that the group's spans ask for, marked in the caller's
# early and late dicts
proc balance_sort { name spans width late_cost early_var late_var } {
  upvar 1 $early_var early $late_var late
  lassign [balance_window $spans $width $late_cost] low high
  puts [format "Clock balance: %s window %.4f to %.4f ns" $name $low $high]
  foreach span $spans {
    lassign $span key min max
    if { $min < $low } {
      dict set early $key 1
    } elseif { $max > $high } {
      dict set late $key 1
    }
  }
}

# One round of edits; returns the number of branches changed
proc balance_round { groups core_aim lane_aim } {
  set block [ord::get_db_block]
  set late_cost [dict create]
  set removable [dict create]
  dict for {key group} $groups {
    set pad [balance_removable_pad [dict get $group iterm]]
    dict set removable $key $pad
    dict set late_cost $key [expr { $pad != "NULL" ? 2 : 1000 }]
  }
  set early [dict create]
  set late [dict create]
  set spans {}
  dict for {key group} $groups {
    lappend spans [list $key [dict get $group min] [dict get $group max]]
  }
  balance_sort core $spans $core_aim $late_cost early late
  set lanes [dict create]
  dict for {key group} $groups {
    dict for {lane span} [dict get $group lanes] {
      dict lappend lanes $lane [list $key {*}$span]
    }
  }
  dict for {lane spans} $lanes {
    balance_sort "lane $lane" $spans $lane_aim $late_cost early late
  }

  set changed 0
  set trunk {}
  set trunk_rule [$block findNonDefaultRule clock_trunk]
  foreach key [lsort [dict keys $early]] {
    if { [dict exists $late $key] } {
      puts "Clock balance: $key is early for one window and late for another, left as it is"
      continue
    }
    set group [dict get $groups $key]
    set point [pad_branch_point [dict get $group iterm]]
    lassign [plan_inst_center [$point getInst]] x y
    insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [list [$point getName]] -location [list $x $y] \
      -buffer_name clkbal -net_name clknet_bal
    # The new net drives the branch's cell, so it is trunk: the rule's width and spacing, Metal4 and
    # Metal5.
    set net [$point getNet]
    if { $trunk_rule != "NULL" && [clock_tree_cell [$point getInst]] } {
      $net setNonDefaultRule $trunk_rule
      lappend trunk $net
    }
    puts [format "  %-50s %3d registers from %.4f ns: buffer ahead of %s" $key [dict get $group count] \
      [dict get $group min] [$point getName]]
    incr changed
  }
  foreach key [lsort [dict keys $late]] {
    set group [dict get $groups $key]
    set pad [dict get $removable $key]
    if { $pad != "NULL" } {
      set input [[$pad findITerm A] getNet]
      set output [[$pad findITerm X] getNet]
      foreach iterm [$output getITerms] {
        if { [$iterm getInst] != $pad } {
          $iterm disconnect
          $iterm connect $input
        }
      }
      puts [format "  %-50s %3d registers to %.4f ns: padding buffer %s taken out" $key \
        [dict get $group count] [dict get $group max] [$pad getName]]
      odb::dbInst_destroy $pad
      odb::dbNet_destroy $output
      incr changed
      continue
    }
    # A larger driver came later still on release 1.5's lane, behind its padding buffer, so a late
    # branch with no padding buffer to lose stays as it is; the window is chosen to take it in.
    puts [format "  %-50s %3d registers to %.4f ns: late, with no padding buffer above it" $key \
      [dict get $group count] [dict get $group max]]
  }
  if { $trunk != {} } {
    layout_net_layers $trunk Metal4-Metal5
  }
  return $changed
}

# Signal nets near the slew limit on sign-off's parasitics get a buffer at their driver
# The router's own extraction reads long nets lower than sign-off: on cfr1k a delay cell that hold
# repair had left to drive 683 um read 0.735 ns there, under the routed repair's trigger, and
# 0.826 ns at sign-off against 0.8 ns. Returns the number of nets buffered.
proc balance_slew { pins } {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach pin $pins {
    if { ![regexp {^(.*)/([^/]+)$} $pin -> inst_name pin_name] } {
      puts "Clock balance: slew near the limit at port $pin, left to the port's buffer"
      continue
    }
    set net [[[balance_find_inst $inst_name] findITerm $pin_name] getNet]
    dict set nets [$net getName] $net
  }
  set buffered 0
  dict for {name net} $nets {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { [$net getSigType] == "CLOCK" || $driver == "NULL" || [clock_tree_cell $driver] && [string match clk* [$driver getName]] } {
      puts "Clock balance: slew near the limit on $name, a clock or undriven net, left as it is"
      continue
    }
    lassign [plan_inst_center $driver] x y
    insert_buffer -net $name -buffer_cell sg13g2_buf_4 -location [list $x $y] -buffer_name slew_buffer \
      -net_name slew_net
    puts "  $name: slew near the limit, buffer at its driver [$driver getName]"
    incr buffered
  }
  return $buffered
}

# Rounds until the spreads are within the aims and no signal pin is over 90% of the slew limit
proc clock_balance { core_aim lane_aim rounds } {
  set dir $::env(REPORTS_DIR)/clock_balance
  file delete -force $dir
  for { set round 1 } { 1 } { incr round } {
    lassign [balance_judge $dir/round_$round] registers slew_pins
    set groups [balance_groups $registers]
    set spreads [balance_spreads $groups]
    set within [expr { [llength $slew_pins] == 0 }]
    set line "Clock balance round $round, sign-off's parasitics:"
    foreach {name spread} $spreads {
      append line [format " %s %.4f ns" $name $spread]
      if { $spread > ($name eq "core" ? $core_aim : $lane_aim) } {
        set within 0
      }
    }
    puts "$line (aims $core_aim and $lane_aim ns), [llength $slew_pins] pins over 90% of the slew limit"
    if { $within || $round > $rounds } {
      break
    }
    layout_edit_open
    set changed [expr { [balance_round $groups $core_aim $lane_aim] + [balance_slew $slew_pins] }]
    if { $changed == 0 } {
      global_route -end_incremental
      puts "Clock balance: nothing left to change"
      break
    }
    layout_edit_route
  }
}
