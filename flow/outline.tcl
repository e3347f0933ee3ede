# Die and core from the netlist's area

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# Areas
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flop_count 0
set tie_area 0.0
set tie_count 0
set tie_masters [list [lindex $::env(TIEHI_CELL_AND_PORT) 0] [lindex $::env(TIELO_CELL_AND_PORT) 0]]
set row_length 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr { [plan_um [$master getWidth]] * [plan_um [$master getHeight]] }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
    if { [lsearch -exact $::plan_north_row [lindex [split [$inst getName] .] 0]] >= 0 } {
      set row_length [expr { $row_length + [plan_um [$master getWidth]] }]
    }
    continue
  }
  set cell_area [expr { $cell_area + $area }]

  # After placement one tie cell serves up to plan_tie_fanout nearby pins (ties.tcl).
  if { [lsearch -exact $tie_masters [$master getName]] >= 0 } {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { [$iterm isOutputSignal] && $net != "NULL" } {
        set loads [expr { [llength [$net getITerms]] + [llength [$net getBTerms]] - 1 }]
        set shared [expr { int(ceil(double($loads) / $::plan_tie_fanout)) }]
        if { $shared > 1 } {
          set tie_area [expr { $tie_area + ($shared - 1) * $area }]
          incr tie_count [expr { $shared - 1 }]
        }
      }
    }
  }
  if { [dict exists $::plan_scan_twin [$master getName]] && ![plan_is_sync_first_stage [$inst getName]] } {
    set twin [$db findMaster [dict get $::plan_scan_twin [$master getName]]]
    set twin_area [expr { [plan_um [$twin getWidth]] * [plan_um [$twin getHeight]] }]
    set scan_area [expr { $scan_area + $twin_area - $area }]
    incr flop_count
  }
}
set row_length [expr { $row_length + 2 * $::plan_macro_gap }]
lassign [plan_spare_area] spare_area spare_tie_area
set total_area [expr { $cell_area + $tie_area + $scan_area + $spare_area + $spare_tie_area + $macro_area }]

# Core less keep-out at the target utilization
set mx $::plan_margin_x
set my $::plan_margin_y
set keepout_in_core [expr { ($::plan_keepout - $mx) * ($::plan_keepout - $my) }]
set needed [expr { $total_area / $::plan_utilization + $keepout_in_core }]

# Die height from (r H - 2 mx)(H - 2 my) = needed, with r the aspect ratio
set r $::plan_aspect
set b [expr { 2.0 * $r * $my + 2.0 * $mx }]
set c [expr { 4.0 * $mx * $my - $needed }]
set die_h [expr { ($b + sqrt($b * $b - 4.0 * $r * $c)) / (2.0 * $r) }]

# Whole rows and sites
set core_h [expr { round(($die_h - 2 * $my) / $::plan_row_y) * $::plan_row_y }]
set die_h [expr { $core_h + 2 * $my }]
set core_w [expr { round(($r * $die_h - 2 * $mx) / $::plan_site_x) * $::plan_site_x }]
set die_w [expr { $core_w + 2 * $mx }]

# A released product keeps the outline of its RTL freeze, which the chip has planned around, so a later
# fix of its RTL moves the utilization and not the die.
if { [info exists ::env(CFR_FROZEN_DIE)] && $::env(CFR_FROZEN_DIE) ne "" } {
  puts [format "  derived die %.2f x %.2f um, kept at the frozen outline" $die_w $die_h]
  lassign $::env(CFR_FROZEN_DIE) die_w die_h
  set core_w [expr { $die_w - 2 * $mx }]
  set core_h [expr { $die_h - 2 * $my }]
  set rows [expr { $core_h / $::plan_row_y }]
  set sites [expr { $core_w / $::plan_site_x }]
  if { abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6 } {
    utl::error FLW 903 "The frozen outline $::env(CFR_FROZEN_DIE) is not whole rows and sites inside the margins."
  }
}
set free_area [expr { $core_w * $core_h - $keepout_in_core }]

puts "Outline derivation"
puts [format "  standard cells          %12.1f um2" $cell_area]
puts [format "  shared ties (%5d)       %12.1f um2" $tie_count $tie_area]
puts [format "  scan twins (%5d flops) %12.1f um2" $flop_count $scan_area]
puts [format "  spare cells             %12.1f um2" $spare_area]
puts [format "  their tie cells         %12.1f um2" $spare_tie_area]
puts [format "  macros                  %12.1f um2" $macro_area]
puts [format "  total                   %12.1f um2" $total_area]
puts [format "  at %.0f%% utilization     %12.1f um2" [expr { 100 * $::plan_utilization }] [expr { $total_area / $::plan_utilization }]]
puts [format "  keep-out inside core    %12.1f um2 (%.2f x %.2f)" $keepout_in_core [expr { $::plan_keepout - $mx }] [expr { $::plan_keepout - $my }]]
puts [format "  core needed             %12.1f um2" $needed]
puts [format "  core %.2f x %.2f um (%d rows), die %.2f x %.2f um, ratio %.3f" \
  $core_w $core_h [expr { round($core_h / $::plan_row_y) }] $die_w $die_h [expr { $die_w / $die_h }]]
puts [format "  utilization over core less keep-out %.2f%%" [expr { 100.0 * $total_area / $free_area }]]

# The north row must end west of the keep-out and its halo
set room [expr { $die_w - $::plan_keepout - $::plan_halo_x - ($mx + $row_length) }]
puts [format "  north row %.2f um long, %.2f um short of the keep-out's halo" $row_length $room]
if { $room < 0 } {
  utl::error FLW 902 "The north macro row reaches the keep-out; the outline is too narrow for the plan."
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_w $die_h]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $mx $my [expr { $mx + $core_w }] [expr { $my + $core_h }]]
