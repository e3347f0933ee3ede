# Scan chains by location after global placement

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set core_chains 8
set reg_chain 8
set band_height 40.0

# Clock domain of a pin, traced back through buffers, inverters and clock gates
proc clock_source { iterm } {
  set net [$iterm getNet]
  set edge rise
  while { $net != "NULL" } {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $edge]
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if { [$candidate isOutputSignal] } {
        set driver $candidate
        break
      }
    }
    if { $driver == "NULL" } {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [string match *inv* $master] } {
      set edge [expr { $edge == "rise" ? "fall" : "rise" }]
    }
    set next [$inst findITerm CLK]
    if { $next == "NULL" } {
      set next [$inst findITerm A]
    }
    if { $next == "NULL" } {
      break
    }
    set net [$next getNet]
  }
  return [list unknown $edge]
}

proc port_net { name } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if { $bterm == "NULL" } {
    utl::error FLW 905 "Port $name is missing."
  }
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net { iterm } {
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set inst [$iterm getInst]
    set net [odb::dbNet_create [ord::get_db_block] "scan_[[$inst getName]]_q"]
    $iterm connect $net
  }
  return $net
}

# A net that drives nothing goes, with a driver that then drives nothing
proc remove_dead_net { net } {
  if { [llength [$net getBTerms]] > 0 } {
    return
  }
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      return
    }
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  odb::dbNet_destroy $net
  if { $driver == "NULL" } {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if { [$iterm isOutputSignal] && [$iterm getNet] != "NULL" } {
      return
    }
    if { [$iterm isInputSignal] && [$iterm getNet] != "NULL" } {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  foreach input $inputs {
    remove_dead_net $input
  }
}

# Chains as loops out from the scan ports and back, so that both ends of
# every chain sit near its ports. Flops are split by bearing from the ports into wedges of equal
# count; a chain runs out through one half of its wedge and back through the other, in bands of
# distance, zig-zagging across each band.
proc polar_key { inst pole } {
  lassign [plan_inst_center $inst] x y
  lassign $pole px py
  set dx [expr { $px - $x }]
  set dy [expr { $y - $py }]
  return [list [expr { atan2($dy, $dx) }] [expr { hypot($dx, $dy) }] $inst]
}

proc by_bearing { keyed } {
  return [lsort -real -index 0 $keyed]
}

proc sweep { keyed band outward } {
  set bands [dict create]
  foreach item $keyed {
    dict lappend bands [expr { int(floor([lindex $item 1] / $band)) }] $item
  }
  set order {}
  set numbers [lsort -integer [dict keys $bands]]
  if { !$outward } {
    set numbers [lreverse $numbers]
  }
  set flip 0
  foreach number $numbers {
    set members [lsort -real -index 0 [dict get $bands $number]]
    if { $flip } {
      set members [lreverse $members]
    }
    foreach item $members {
      lappend order [lindex $item 2]
    }
    set flip [expr { !$flip }]
  }
  return $order
}

proc petal_chains { insts count pole band } {
  set keyed {}
  foreach inst $insts {
    lappend keyed [polar_key $inst $pole]
  }
  set keyed [by_bearing $keyed]
  set total [llength $keyed]
  set chains {}
  for { set i 0 } { $i < $count } { incr i } {
    set wedge [lrange $keyed [expr { $i * $total / $count }] [expr { ($i + 1) * $total / $count - 1 }]]
    set half [expr { [llength $wedge] / 2 }]
    set out [sweep [lrange $wedge 0 [expr { $half - 1 }]] $band 1]
    set back [sweep [lrange $wedge $half end] $band 0]
    lappend chains [concat $out $back]
  }
  return $chains
}

# Scan flops by domain
set domains [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_sdf* [[$inst getMaster] getName]] } {
    continue
  }
  if { [plan_is_sync_first_stage [$inst getName]] } {
    continue
  }
  lassign [clock_source [$inst findITerm CLK]] source edge
  dict lappend domains "$source $edge" $inst
}
dict for {key insts} $domains {
  puts "Scan flops on $key: [llength $insts]"
}
foreach key [dict keys $domains] {
  if { $key != "core_clk rise" && $key != "reg_clk rise" } {
    utl::error FLW 906 "Scan flops on $key have no chain in the plan."
  }
}

# Chains of equal length within each domain
# The chains start and end at the middle of the placed scan ports.
set sum_x 0.0
set sum_y 0.0
set ports 0
foreach bterm [$block getBTerms] {
  if { [string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]] } {
    lassign [plan_box_um [$bterm getBBox]] px0 py0 px1 py1
    set sum_x [expr { $sum_x + ($px0 + $px1) / 2.0 }]
    set sum_y [expr { $sum_y + ($py0 + $py1) / 2.0 }]
    incr ports
  }
}
set pole [list [expr { $sum_x / $ports }] [expr { $sum_y / $ports }]]
puts [format "Scan ports centred at %.1f %.1f" {*}$pole]
set chains {}
set index 0
foreach members [petal_chains [dict get $domains "core_clk rise"] $core_chains $pole $band_height] {
  lappend chains $index $members
  incr index
}
lappend chains $reg_chain [lindex [petal_chains [dict get $domains "reg_clk rise"] 1 $pole $band_height] 0]

# Stitch
foreach {index members} $chains {
  set previous [port_net "scan_in\[$index\]"]
  set length 0.0
  set last_xy {}
  foreach inst $members {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q]]
    set xy [plan_inst_center $inst]
    if { $last_xy != {} } {
      set length [expr { $length + abs([lindex $xy 0] - [lindex $last_xy 0]) + abs([lindex $xy 1] - [lindex $last_xy 1]) }]
    }
    set last_xy $xy
  }

  # The RTL ties the scan outputs low until now; the tie and its buffer go with the old net.
  # The last flop's output may also feed logic, so the port gets a buffer of its own at its pin.
  set bterm [$block findBTerm "scan_out\[$index\]"]
  set tie_net [$bterm getNet]
  $bterm disconnect
  set port_net [odb::dbNet_create $block "scan_out_${index}_port"]
  $bterm connect $port_net
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm X] connect $port_net
  lassign [plan_box_um [$bterm getBBox]] px0 py0 px1 py1
  lassign [plan_core] cx0 cy0 cx1 cy1
  $buffer setLocation [plan_dbu [expr { min(max(($px0 + $px1) / 2.0, $cx0), $cx1 - 5.0) }]] \
    [plan_dbu [expr { min(max(($py0 + $py1) / 2.0, $cy0), $cy1 - 5.0) }]]
  $buffer setPlacementStatus PLACED
  if { $tie_net != "NULL" } {
    remove_dead_net $tie_net
  }
  set ends {}
  foreach inst [list [lindex $members 0] [lindex $members end]] {
    lassign [plan_inst_center $inst] x y
    lappend ends [expr { abs($x - [lindex $pole 0]) + abs($y - [lindex $pole 1]) }]
  }
  puts [format "Chain %d: %5d flops, %9.1f um, ends %.0f and %.0f um from the scan ports" $index [llength $members] \
    $length {*}$ends]
}
