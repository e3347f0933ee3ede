# Floorplan figures and geometry shared by the hooks

set ::plan_utilization 0.52
set ::plan_aspect 1.3
set ::plan_keepout 200.0
set ::plan_margin_x 10.08
set ::plan_margin_y 11.34
set ::plan_site_x 0.48
set ::plan_row_y 3.78
set ::plan_macro_gap 30.0
set ::plan_channel 160.0
set ::plan_pin_band 100.0
set ::plan_register_band 25.0
set ::plan_halo_x 15.0
set ::plan_halo_y 8.0

# Tie cells: the library's fan-out limit, and the half-perimeter of the pins that one tie serves
set ::plan_tie_fanout 8
set ::plan_tie_span 80.0
set ::plan_tie_cells {{sg13g2_tiehi L_HI} {sg13g2_tielo L_LO}}

# Scan twins with the same reset behaviour
set ::plan_scan_twin {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# Macro rows, west to east
set ::plan_north_row {u_bank0 u_twiddle0 u_bank1}
set ::plan_south_row {u_bank2 u_twiddle1 u_bank3}

proc plan_um { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

proc plan_dbu { um } {
  return [expr { round($um * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc plan_box_um { box } {
  return [list [plan_um [$box xMin]] [plan_um [$box yMin]] [plan_um [$box xMax]] [plan_um [$box yMax]]]
}

proc plan_die { } {
  return [plan_box_um [[ord::get_db_block] getDieArea]]
}

proc plan_core { } {
  return [plan_box_um [[ord::get_db_block] getCoreArea]]
}

proc plan_keepout_box { } {
  lassign [plan_die] x0 y0 x1 y1
  return [list [expr { $x1 - $::plan_keepout }] [expr { $y1 - $::plan_keepout }] $x1 $y1]
}

# Synchronizer first stages stay out of the scan chains
proc plan_is_sync_first_stage { name } {
  return [regexp {(^|\.)stage1(\$|\[|$)} $name]
}

# Snap a height onto the rows of the core
proc plan_snap_y { y } {
  lassign [plan_core] cx0 cy0
  return [expr { $cy0 + round(($y - $cy0) / $::plan_row_y) * $::plan_row_y }]
}

proc plan_mid_y { } {
  lassign [plan_core] cx0 cy0 cx1 cy1
  return [expr { ($cy0 + $cy1) / 2.0 }]
}

# The memory wrappers keep the plan's instance names; the macro sits inside each one
proc plan_macro { name } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match "${name}.*" [$inst getName]] } {
      return $inst
    }
  }
  utl::error FLW 907 "No macro inside $name."
}

proc plan_inst_center { inst } {
  set box [$inst getBBox]
  return [list [plan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [plan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
}

proc plan_master_size { inst } {
  set master [$inst getMaster]
  return [list [plan_um [$master getWidth]] [plan_um [$master getHeight]]]
}

# Instance names by pattern, without the macros
proc plan_insts_matching { pattern } {
  set result {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    if { [string match $pattern [$inst getName]] } {
      lappend result $inst
    }
  }
  return $result
}
