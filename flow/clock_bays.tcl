# Clock gates copied into the bays beside the macro pairs

source [file join [file dirname [info script]] plan.tcl]

# A bay is the room above, between or below the two macros of a pair, open on the side away from the
# core's edge. The clipper lane's gate sits above the east pair, while the lane's tag and result
# registers lie by the polar store's pins in the channel and below the pair. The tree builder split
# the lane's sinks by halves of their spread, so one branch ran from above the pair into the channel
# and on to the bay below, each leg around a macro (0.35 ns later than the rest of the lane). A
# gate with sinks in a bay it does not sit in gets a copy of itself at that bay's mouth, and the
# copy takes those of them that lie across a macro from the gate, so their branch stays inside
# the bay. Where no other sinks would stay with the gate, the gate itself moves to the mouth.
# A single macro has a bay below and one above.
proc clock_bays { lower {upper ""} } {
  lassign [plan_core] cx0 cy0 cx1 cy1
  lassign [plan_box_um [[plan_macro $lower] getBBox]] lx0 ly0 lx1 ly1
  if { $upper == "" } {
    set mouth [expr { $lx0 - $cx0 > $cx1 - $lx1 ? $lx0 - 10.0 : $lx1 + 10.0 }]
    return [list \
      [list "${lower}_below" $lx0 $cy0 $lx1 $ly0 $mouth] \
      [list "${lower}_above" $lx0 $ly1 $lx1 $cy1 $mouth]]
  }
  lassign [plan_box_um [[plan_macro $upper] getBBox]] ux0 uy0 ux1 uy1
  set x0 [expr { min($lx0, $ux0) }]
  set x1 [expr { max($lx1, $ux1) }]
  set mouth [expr { $x0 - $cx0 > $cx1 - $x1 ? $x0 - 10.0 : $x1 + 10.0 }]
  return [list \
    [list "${lower}_below" $x0 $cy0 $x1 $ly0 $mouth] \
    [list "${lower}_channel" $x0 $ly1 $x1 $uy0 $mouth] \
    [list "${upper}_above" $x0 $uy1 $x1 $cy1 $mouth]]
}

proc clock_bay_of { bays x y } {
  foreach bay $bays {
    lassign $bay name x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return $name
    }
  }
  return ""
}

set block [ord::get_db_block]
set bays [concat [clock_bays {*}[plan_polar_macros]] [clock_bays u_tone u_twiddle2]]
set smallest_group 16
set largest_leaf 64
set copies 0
foreach gate [$block getInsts] {
  if { ![string match *lgcp* [[$gate getMaster] getName]] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  if { $output == "NULL" } {
    continue
  }
  # Centre of its sinks
  set sinks_x 0.0
  set sinks_y 0.0
  set count 0
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lassign [plan_inst_center [$iterm getInst]] x y
      set sinks_x [expr { $sinks_x + $x }]
      set sinks_y [expr { $sinks_y + $y }]
      incr count
    }
  }
  # A gate that drives a leaf itself does so with its own small output, so a gate more than
  # 40 um from its sinks' centre moves there: on the two-lane die one drove five registers 275 um
  # away, at 0.21 ns of clock slew at the typical corner against 0.15 ns.
  lassign [plan_inst_center $gate] gx gy
  set far [expr { abs($gx - $sinks_x / max($count, 1)) + abs($gy - $sinks_y / max($count, 1)) > 40.0 }]
  if { $count >= $largest_leaf || ($count > 0 && $far) } {
    lassign [plan_master_size $gate] width height
    $gate setLocation [plan_dbu [expr { $sinks_x / $count - $width / 2.0 }]] [plan_dbu [plan_snap_y [expr { $sinks_y / $count }]]]
  }
  lassign [plan_inst_center $gate] gx gy
  set home [clock_bay_of $bays $gx $gy]
  puts [format "Clock gate %s at %.1f %.1f, bay %s" [$gate getName] $gx $gy $home]
  set by_bay [dict create]
  foreach iterm [$output getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set place [plan_inst_center [$iterm getInst]]
    set bay [clock_bay_of $bays {*}$place]
    if { $bay != "" && $bay != $home } {
      dict lappend by_bay $bay $iterm
    }
  }
  dict for {bay_name sinks} $by_bay {
    if { [llength $sinks] < $smallest_group } {
      continue
    }
    set bay [lsearch -inline -index 0 $bays $bay_name]
    lassign $bay name x0 y0 x1 y1 mouth
    set sum_y 0.0
    foreach iterm $sinks {
      set sum_y [expr { $sum_y + [lindex [plan_inst_center [$iterm getInst]] 1] }]
    }
    set y [plan_snap_y [expr { $sum_y / [llength $sinks] }]]

    set remaining [expr { [llength [$output getITerms]] - 1 - [llength $sinks] }]
    if { $remaining < $smallest_group } {
      $gate setLocation [plan_dbu [expr { $mouth - [lindex [plan_master_size $gate] 0] / 2.0 }]] [plan_dbu $y]
      puts [format "Clock gate %s moved to the mouth of %s at %.1f %.1f" [$gate getName] $name $mouth $y]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_$name"]
    set branch [odb::dbNet_create $block "[$output getName]_$name"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $branch
    foreach iterm $sinks {
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation [plan_dbu [expr { $mouth - [lindex [plan_master_size $copy] 0] / 2.0 }]] [plan_dbu $y]
    $copy setPlacementStatus PLACED
    puts [format "Clock gate %s copied into %s at %.1f %.1f for %d sinks" [$gate getName] $name $mouth $y [llength $sinks]]
    incr copies
  }
}

# Lane gate copies
# A clipper lane of the two-lane derivative fills a column 1,100 um tall, and the tree under its one
# gate ran 0.19 ns from its first to its last register, against 0.15 ns for a lane. The gate gets a
# copy for every band of about 400 um of its column, each at the middle of its band's registers.
set lane_copies 0
foreach gate [$block getInsts] {
  if { ![regexp {^u_clipper\.lanes\\?\[(\d+)\\?\]\.u_lane\.u_clock_gate} [$gate getName] -> lane]
       || ![string match *lgcp* [[$gate getMaster] getName]] } {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks [list [lindex [plan_inst_center [$iterm getInst]] 1] $iterm]
    }
  }
  set sinks [lsort -real -index 0 $sinks]
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  if { $::plan_lane_gate_band <= 0 } {
    continue
  }
  set bands [expr { int(ceil(($high - $low) / $::plan_lane_gate_band)) }]
  if { $bands < 2 } {
    continue
  }
  set total [llength $sinks]
  for { set band 0 } { $band < $bands } { incr band } {
    set members [lrange $sinks [expr { $band * $total / $bands }] [expr { ($band + 1) * $total / $bands - 1 }]]
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      lassign [plan_inst_center [[lindex $member 1] getInst]] x y
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
    }
    set x [expr { $sum_x / [llength $members] }]
    set y [plan_snap_y [expr { $sum_y / [llength $members] }]]
    if { $band == 0 } {
      $gate setLocation [plan_dbu $x] [plan_dbu $y]
      continue
    }
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_band$band"]
    set branch [odb::dbNet_create $block "[$output getName]_band$band"]
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $branch
    foreach member $members {
      set iterm [lindex $member 1]
      $iterm disconnect
      $iterm connect $branch
    }
    $copy setLocation [plan_dbu $x] [plan_dbu $y]
    $copy setPlacementStatus PLACED
    incr lane_copies
  }
  puts [format "Clock gate %s of lane %s: %d bands over %.0f um" [$gate getName] $lane $bands [expr { $high - $low }]]
}
puts "Lane gate copies: $lane_copies"

# Bay buffers
# The tree builder's top levels span the die as if the macros were not there, and one branch went
# from the channel over the upper polar macro and back, each leg around the macro through a
# repeater. Every clock sink in a bay (registers, gates and their copies, but not the SRAMs, whose
# lead the builder sets) hangs on a buffer at the bay's mouth, so the top levels reach the bays only
# at their mouths.
set port_net [[$block findBTerm core_clk] getNet]
set buffers 0
foreach bay $bays {
  lassign $bay name x0 y0 x1 y1 mouth
  set sinks {}
  foreach iterm [$port_net getITerms] {
    if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    lassign [plan_inst_center [$iterm getInst]] x y
    if { $x >= $x0 - $::plan_halo_x - 20.0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      lappend sinks $iterm
    }
  }
  if { [llength $sinks] < $smallest_group } {
    continue
  }
  set sum_y 0.0
  foreach iterm $sinks {
    set sum_y [expr { $sum_y + [lindex [plan_inst_center [$iterm getInst]] 1] }]
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] "clkbuf_bay_$name"]
  set branch [odb::dbNet_create $block "clknet_bay_$name"]
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm X] connect $branch
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $branch
  }
  $buffer setLocation [plan_dbu [expr { $mouth - [lindex [plan_master_size $buffer] 0] / 2.0 }]] \
    [plan_dbu [plan_snap_y [expr { $sum_y / [llength $sinks] }]]]
  $buffer setPlacementStatus PLACED
  puts [format "Clock buffer at the mouth of %s for %d sinks" $name [llength $sinks]]
  incr buffers
}
global_connect
detailed_placement
puts "Clock gate copies in bays: $copies, bay buffers: $buffers"
