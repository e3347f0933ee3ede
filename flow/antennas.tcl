# Antenna repair on the global routes

# Every repair gives each tied SRAM pin a tie cell of its own again, so after the last one the ties
# are shared once more and their nets routed anew.
global_route -start_incremental

# Hold repair runs after the stock slew repair and can leave a delay cell driving a long wire: one
# into an SRAM's address pin read 0.90 ns at sign-off against the limit of 0.8 ns. Slew is repaired
# once more behind it, before the ties are shared.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(GRT_SLEW_MARGIN)
source [file join [file dirname [info script]] ties.tcl]
detailed_placement
global_route -end_incremental

# Global routes again from the start
# The updates after slew repair and tie sharing reroute some 1,560 nets in up to three passes, and on
# the two-lane die they left 3 to 7 tracks over the adjusted capacity at the west corners of the
# polar pair. A full route with rounds against congestion alone, which lets a critical net take a
# longer way round those corners, left 2. The cells at a gcell that is still over capacity then get
# two free sites on each side, which moves their pins and local wires out of it, and the nets are
# routed again.
proc congestion_boxes { report } {
  set boxes {}
  set channel [open $report]
  while { [gets $channel line] >= 0 } {
    if { [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1] } {
      lappend boxes [list $x0 $y0 $x1 $y1]
    }
  }
  close $channel
  return $boxes
}

# The router keeps a gcell edge over capacity as a marker, and leaves the last route's markers in
# place when a route has none, so they are cleared ahead of each route.
proc congested_edges { args } {
  set block [ord::get_db_block]
  set category [$block findMarkerCategory "Global route"]
  if { $category != "NULL" } {
    odb::dbMarkerCategory_destroy $category
  }
  global_route {*}$args
  set category [$block findMarkerCategory "Global route"]
  return [expr { $category == "NULL" ? 0 : [$category getMarkerCount] }]
}

set report $::env(REPORTS_DIR)/congestion_final.rpt
set block [ord::get_db_block]
foreach round {1 2 3 4 5 6} {
  set edges [congested_edges -congestion_iterations 100 -critical_nets_percentage 0 -congestion_report_file $report]
  puts "Full global route, round $round: $edges gcell edges over capacity"
  if { $edges == 0 || $round == 6 } {
    break
  }
  # A gcell in a macro's halo holds no cell, so there the cells of the gcells around it get the room.
  # From the third round on, padding only crowded the gcells around such a corner (cfr2l went from 1
  # edge to 3 and back), so the route is drawn again with its net order scrambled by a fixed seed.
  if { $round >= 3 } {
    set_global_routing_random -seed $round
    puts "Round [expr { $round + 1 }] routes with seed $round"
    continue
  }
  set padded {}
  set reaches {3.6 10.8}
  set sites 2
  foreach box [congestion_boxes $report] {
    lassign $box x0 y0 x1 y1
    foreach reach $reaches {
      set found 0
      foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if { [$inst isFixed] || [$master isBlock] || [$master getType] != "CORE" } {
          continue
        }
        lassign [plan_inst_center $inst] x y
        if { $x >= $x0 - $reach && $x <= $x1 + $reach && $y >= $y0 - $reach && $y <= $y1 + $reach } {
          lappend padded [$inst getName]
          incr found
        }
      }
      if { $found > 0 } {
        break
      }
    }
  }
  puts "Cells given room at congested gcells: [llength $padded]"
  if { $padded == {} } {
    break
  }
  set_placement_padding -instances [get_cells $padded] -left $sites -right $sites
  detailed_placement
}

# A margin below the rules' ratios covers what the detailed routes add beyond the guides.
repair_antennas sg13g2_antennanp -ratio_margin 30
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

# Overflow left for the detailed router
global_route -start_incremental
set edges [congested_edges -end_incremental -congestion_report_file $report]
if { $edges > 0 } {
  error "Global routing ends with $edges gcell edges over the adjusted capacity: $report"
}
puts "Global routing ends with no gcell edge over the adjusted capacity"
