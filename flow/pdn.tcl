# Power grid: Metal1 rails, Metal5 straps east-west, TopMetal1 straps north-south as the block's pins

source [file join [file dirname [info script]] plan.tcl]

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Strap positions
# Metal5 straps sit in the middle of a row, clear of the rails, so the rail-to-TopMetal1 via stacks
# never pass under a strap of the other net. A pair every ten rows leaves 17 um of free tracks between
# straps, and the offset keeps the core's centre line, where the clock trunk runs, between two straps.
lassign [plan_core] cx0 cy0 cx1 cy1
set m5_width 1.6
set m5_pitch [expr { 10 * $::plan_row_y }]
set m5_spacing [expr { $m5_pitch / 2.0 - $m5_width }]
set mid_offset [expr { fmod([plan_mid_y] - $cy0, $m5_pitch) }]
set m5_offset 0.0
set best_clearance -1.0
for { set row 0 } { $row < 5 } { incr row } {
  set first [expr { ($row + 0.5) * $::plan_row_y }]
  set clearance 1e9
  foreach centre [list $first [expr { $first + $m5_pitch / 2.0 }]] {
    foreach shift {-1 0 1} {
      set clearance [expr { min($clearance, abs($centre + $shift * $m5_pitch - $mid_offset)) }]
    }
  }
  if { $clearance > $best_clearance } {
    set best_clearance $clearance
    set m5_offset $first
  }
}
puts [format "Metal5 straps: %.2f wide, pairs every %.2f um from %.2f, centre line %.2f um from the nearest strap" \
  $m5_width $m5_pitch $m5_offset $best_clearance]

# Core grid
# pdngen ties rails to straps of the same grid, and with parallel Metal5 straps it finds no way down
# from them; the rails therefore go straight to TopMetal1, and Metal5 forms a grid of its own.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width $m5_width -pitch $m5_pitch -spacing $m5_spacing -offset $m5_offset
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# Memories
# The Metal4 supply stripes run north-south. VDD! covers only a band at the pin edge, so each macro
# gets one VDD strap in the middle of that band, and pairs over the array for VDDARRAY! and VSS!.
# A macro grid with straps takes the core straps off its macro, so it joins TopMetal1 itself.
proc memory_grid { name cells orient band } {
  set master [[ord::get_db] findMaster [lindex $cells 0]]
  set height [plan_um [$master getHeight]]
  set width 1.6
  set pitch [expr { 10 * $::plan_row_y }]
  set spacing [expr { $pitch / 2.0 - $width }]
  set margin 10.0
  set pairs [expr { int(floor(($height - $band - 2 * $margin) / $pitch)) }]
  if { $orient == "R0" } {
    set band_centre [expr { round($band / 2.0 / 0.01) * 0.01 }]
    set array_offset [expr { $band + $margin }]
  } else {
    set band_centre [expr { round(($height - $band / 2.0) / 0.01) * 0.01 }]
    set array_offset $margin
  }
  define_pdn_grid -name $name -macro -cells [join $cells |] -orient $orient -grid_over_boundary
  add_pdn_stripe -grid $name -layer Metal5 -width $width -pitch $height -offset $band_centre \
    -nets VDD -number_of_straps 1
  add_pdn_stripe -grid $name -layer Metal5 -width $width -pitch $pitch -spacing $spacing \
    -offset $array_offset -number_of_straps $pairs
  add_pdn_connect -grid $name -layers {Metal4 Metal5}
  add_pdn_connect -grid $name -layers {Metal5 TopMetal1}
  puts [format "Memory grid %s: VDD strap %.2f um in, %d pairs from %.2f um" $name $band_centre $pairs $array_offset]
}

# Each level loads only its own memories' views.
proc loaded_masters { names } {
  set loaded {}
  foreach name $names {
    if { [[ord::get_db] findMaster $name] != "NULL" } {
      lappend loaded $name
    }
  }
  return $loaded
}

set banks {RM_IHPSG13_2P_512x32_c2_bm_bist}
set single_port [loaded_masters {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}]
memory_grid bank_r0 $banks R0 47.045
memory_grid bank_mx $banks MX 47.045
memory_grid single_r0 $single_port R0 38.825
memory_grid single_mx $single_port MX 38.825

# The 1024x64 of cfr1k is taller than the other single-port macros, so it needs its own count of
# array straps. It is placed MX only, and its VDD! band is as deep as theirs.
set single_wide [loaded_masters {RM_IHPSG13_1P_1024x64_c2_bm_bist}]
if { $single_wide != {} } {
  memory_grid single_wide_mx $single_wide MX 38.825
}
