# Spare cells in groups on a grid over the standard-cell area

source [file join [file dirname [info script]] plan.tcl]

# Group points
# Five columns over the core and three rows over the band between the macro rows, so that four
# groups lie within a spare's reach of any point of the band, and one group in the register port's
# strip east of the south row (doc/plan.rst, Spare cells).
proc spare_points { {shift 0.0} } {
  lassign [plan_core] cx0 cy0 cx1 cy1
  lassign [plan_box_um [[plan_macro [lindex $::plan_south_row end]] getBBox]] sx0 sy0 sx1 sy1
  lassign [plan_box_um [[plan_macro [lindex $::plan_north_row 0]] getBBox]] nx0 ny0 nx1 ny1
  set band_y0 [expr { $sy1 + $::plan_halo_y }]
  set band_y1 [expr { $ny0 - $::plan_halo_y }]
  set pitch_x [expr { ($cx1 - $cx0) / $::plan_spare_columns }]
  set pitch_y [expr { ($band_y1 - $band_y0) / $::plan_spare_rows }]
  set points {}
  for { set row 0 } { $row < $::plan_spare_rows } { incr row } {
    for { set column 0 } { $column < $::plan_spare_columns } { incr column } {
      lappend points [list "r${row}c$column" [expr { $cx0 + ($column + 0.5) * $pitch_x }] \
        [expr { $band_y0 + ($row + 0.5) * $pitch_y + $shift }]]
    }
  }
  lappend points [list strip [expr { ($sx1 + $::plan_halo_x + $cx1) / 2.0 }] [expr { ($cy0 + $sy1) / 2.0 }]]
  return $points
}

# Groups on a macro, its halo or the keep-out, with the group's own rows around its point
proc spare_points_blocked { points } {
  set boxes [plan_macro_boxes]
  lappend boxes [plan_keepout_box]
  set blocked {}
  foreach point $points {
    lassign $point group x y
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      if { $x > $x0 - $::plan_halo_x - $::plan_spare_row_width / 2.0 && $x < $x1 + $::plan_halo_x + $::plan_spare_row_width / 2.0
           && $y > $y0 - $::plan_halo_y - 4 * $::plan_row_y && $y < $y1 + $::plan_halo_y + 4 * $::plan_row_y } {
        lappend blocked $group
      }
    }
  }
  return $blocked
}

# Grid rows moved as one by the fewest whole cell rows that take every group off the macros. The
# single polar macro of cfr1k stands in the band where the pair's lower macro stood but reaches
# further south, onto the lowest row of groups; the pitch, and so the reach, stays the same.
proc spare_shift { } {
  set points [spare_points]
  set pitch_y [expr { [lindex $points $::plan_spare_columns 2] - [lindex $points 0 2] }]
  for { set step 0 } { $step * $::plan_row_y <= $pitch_y / 2.0 } { incr step } {
    foreach sign {-1 1} {
      set shift [expr { $sign * $step * $::plan_row_y }]
      if { [spare_points_blocked [spare_points $shift]] == {} } {
        return $shift
      }
    }
  }
  utl::error FLW 912 "No shift of the spare grid takes every group off the macros."
}

# The four groups around any point of the band must lie within a spare's reach, which the plan
# derives to the micron.
lassign [plan_core] cx0 cy0 cx1 cy1
set shift [spare_shift]
set points [spare_points $shift]
lassign [lindex $points 0] group x y
lassign [lindex $points $::plan_spare_columns] group x_next y_next
set reach [expr { ($cx1 - $cx0) / $::plan_spare_columns / 2.0 + ($y_next - $y) / 2.0 }]
puts [format "Spare groups: %d columns, %d rows moved %+.2f um, %.2f um from any point of the band to the four around it" \
  $::plan_spare_columns $::plan_spare_rows $shift $reach]
if { round($reach) > $::plan_spare_reach } {
  utl::error FLW 911 [format "Spare groups %.2f um apart in reach, over the plan's %.0f um." $reach $::plan_spare_reach]
}

set block [ord::get_db_block]
set db [ord::get_db]
set boxes [plan_macro_boxes]
lappend boxes [plan_keepout_box]
foreach point $points {
  lassign $point group x y
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x > $x0 - $::plan_halo_x && $x < $x1 + $::plan_halo_x && $y > $y0 - $::plan_halo_y && $y < $y1 + $::plan_halo_y } {
      utl::error FLW 910 "Spare group $group at $x $y falls on a macro or the keep-out."
    }
  }
}

# Cells of a group, laid out in rows around its point for the legalizer
set tie_master [$db findMaster [lindex $::plan_tie_cells 1 0]]
set tie [odb::dbInst_create $block $tie_master spare_tie]
set tie_net [odb::dbNet_create $block spare_tie_net]
[$tie findITerm [lindex $::plan_tie_cells 1 1]] connect $tie_net
set cells 0
set area 0.0
foreach point $points {
  lassign $point group x y
  set row 0
  set offset 0.0
  foreach spec $::plan_spare_group {
    lassign $spec kind master_name count
    set master [$db findMaster $master_name]
    for { set index 0 } { $index < $count } { incr index } {
      set inst [odb::dbInst_create $block $master "spare_${group}_${kind}$index"]
      foreach iterm [$inst getITerms] {
        if { [$iterm isInputSignal] } {
          $iterm connect $tie_net
        }
      }
      lassign [plan_master_size $inst] width height
      if { $offset + $width > $::plan_spare_row_width } {
        incr row
        set offset 0.0
      }
      $inst setLocation [plan_dbu [expr { $x - $::plan_spare_row_width / 2.0 + $offset }]] \
        [plan_dbu [plan_snap_y [expr { $y + ($row - 3) * $::plan_row_y }]]]
      $inst setPlacementStatus PLACED
      set offset [expr { $offset + $width }]
      set area [expr { $area + $width * $height }]
      incr cells
    }
  }
}
lassign [plan_inst_center [lindex [plan_insts_matching spare_r0c0_*] 0]] tie_x tie_y
$tie setLocation [plan_dbu $tie_x] [plan_dbu $tie_y]
$tie setPlacementStatus PLACED
global_connect
puts [format "Spare cells: %d in %d groups, %.1f um2" $cells [llength [spare_points]] $area]
