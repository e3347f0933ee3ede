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

# Skew that the tree builder may spend on the sinks of a tree, and what the rounds that even the
# standing tree out are judged by (none for no such rounds)
set ::plan_tree_skew [expr { [info exists ::env(CFR_TREE_SKEW)] ? $::env(CFR_TREE_SKEW) : 0.2 }]
set ::plan_tree_even [expr { [info exists ::env(CFR_TREE_EVEN)] ? $::env(CFR_TREE_EVEN) : "none" }]
set ::plan_tree_even_skew [expr { [info exists ::env(CFR_TREE_EVEN_SKEW)] ? $::env(CFR_TREE_EVEN_SKEW) : $::plan_tree_skew }]

# Half window below the register median under which a branch of the tree gets a buffer ahead of it
# (0 for none)
set ::plan_pad_half [expr { [info exists ::env(CFR_PAD_HALF)] ? $::env(CFR_PAD_HALF) : 0 }]

# Least lead of every SRAM clock pin on the register mean, in the flow's final report
set ::plan_sram_lead [expr { [info exists ::env(CFR_SRAM_LEAD)] ? $::env(CFR_SRAM_LEAD) : 0.1 }]

# Global routing capacity held back on Metal4 and Metal5
set ::plan_upper_reserve [expr { [info exists ::env(CFR_UPPER_RESERVE)] ? $::env(CFR_UPPER_RESERVE) : 0.15 }]

# Clipper lanes of the two-lane derivative, each in a region filled to this fraction, and its clock
# gate copied for every band of this height of the region (0 for none)
set ::plan_lane_gate_band [expr { [info exists ::env(CFR_LANE_GATE_BAND)] ? $::env(CFR_LANE_GATE_BAND) : 0 }]
set ::plan_lane_utilization [expr { [info exists ::env(CFR_LANE_UTILIZATION)] ? $::env(CFR_LANE_UTILIZATION) : 0.60 }]

# Tie cells: the library's fan-out limit, and the half-perimeter of the pins that one tie serves
set ::plan_tie_fanout 8
set ::plan_tie_span 80.0
set ::plan_tie_cells {{sg13g2_tiehi L_HI} {sg13g2_tielo L_LO}}

# Spare cells: groups on a grid of columns over the core and rows over the band between the macro
# rows, one more in the register port's strip; a group holds a quarter of a 32-bit register field
set ::plan_spare_columns [expr { [info exists ::env(CFR_SPARE_COLUMNS)] ? $::env(CFR_SPARE_COLUMNS) : 5 }]
set ::plan_spare_rows 3
set ::plan_spare_row_width 40.0
set ::plan_spare_reach 420.0
set ::plan_spare_group {
  {dff sg13g2_sdfrbpq_1 8}
  {mux2 sg13g2_mux2_1 8}
  {a22oi sg13g2_a22oi_1 8}
  {nand2 sg13g2_nand2_1 2}
  {nor2 sg13g2_nor2_1 2}
  {inv sg13g2_inv_1 2}
  {buf sg13g2_buf_1 2}
  {a21oi sg13g2_a21oi_1 1}
  {o21ai sg13g2_o21ai_1 1}
  {xor2 sg13g2_xor2_1 1}
  {xnor2 sg13g2_xnor2_1 1}
}

# Area of the spare cells, and the tie cells that their inputs take at the ties' fan-out
proc plan_spare_area { } {
  set area 0.0
  set pins 0
  foreach spec $::plan_spare_group {
    lassign $spec kind master_name count
    set master [[ord::get_db] findMaster $master_name]
    set area [expr { $area + $count * [plan_um [$master getWidth]] * [plan_um [$master getHeight]] }]
    foreach mterm [$master getMTerms] {
      if { [$mterm getIoType] == "INPUT" && [lsearch {POWER GROUND} [$mterm getSigType]] < 0 } {
        incr pins $count
      }
    }
  }
  set groups [expr { $::plan_spare_columns * $::plan_spare_rows + 1 }]
  set tie [[ord::get_db] findMaster [lindex $::plan_tie_cells 1 0]]
  set ties [expr { int(ceil($groups * $pins / double($::plan_tie_fanout))) }]
  return [list [expr { $groups * $area }] [expr { $ties * [plan_um [$tie getWidth]] * [plan_um [$tie getHeight]] }]]
}

proc plan_is_spare { name } {
  return [string match spare_* $name]
}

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

# Polar store: the pair u_polar0 and u_polar1, or the single 1024x64 of cfr1k inside u_polar
proc plan_polar_macros { } {
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] && [string match u_polar.* [$inst getName]] } {
      return {u_polar}
    }
  }
  return {u_polar0 u_polar1}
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

# A macro lies across the straight way between two places when both ends face opposite sides of it
proc plan_macro_in_way { driver load box } {
  lassign $driver dx dy
  lassign $load lx ly
  lassign $box x0 y0 x1 y1
  set across_y [expr { (($dy > $y1 && $ly < $y0) || ($ly > $y1 && $dy < $y0)) && min($dx, $lx) > $x0 && max($dx, $lx) < $x1 }]
  set across_x [expr { (($dx > $x1 && $lx < $x0) || ($lx > $x1 && $dx < $x0)) && min($dy, $ly) > $y0 && max($dy, $ly) < $y1 }]
  return [expr { $across_y || $across_x }]
}

proc plan_macro_boxes { } {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] isBlock] } {
      lappend boxes [plan_box_um [$inst getBBox]]
    }
  }
  return $boxes
}
