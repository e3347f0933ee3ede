# Spread of core_clk arrivals at the register clock pins, over the block and within each clipper lane
#
#   CLOCK_SPREAD_NETLIST=NETLIST.v [CLOCK_SPREAD_SPEF=DIR_OR_FILE] sta -no_init -no_splash -exit scripts/check_clock_spread.tcl
#
# CLOCK_SPREAD_SPEF is a folder with one CORNER.spef for each corner (as the sign-off run writes them) or
# one file for the slow corner. CLOCK_SPREAD_SDC, CLOCK_SPREAD_TOP, CLOCK_SPREAD_CORE_NS,
# CLOCK_SPREAD_LANE_NS and CHECK_OUT have defaults below.

set root [file normalize [file join [file dirname [info script]] ..]]
set role slow
set corner slow_1p08V_125C
set mode func
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set core_limit_ns [setting CLOCK_SPREAD_CORE_NS 0.28]
set lane_limit_ns [setting CLOCK_SPREAD_LANE_NS 0.15]
set netlist [setting CLOCK_SPREAD_NETLIST ""]
set spef [setting CLOCK_SPREAD_SPEF ""]
set sdc [file normalize [setting CLOCK_SPREAD_SDC [file join $root constraints cfr.sdc]]]
set top [setting CLOCK_SPREAD_TOP cfr_top]
set out [file normalize [setting CHECK_OUT [file join $root build checks clock_spread]]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lib]
set sram_lib [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_sram lib]

if {$netlist eq ""} {
  puts "CLOCK_SPREAD_NETLIST names no netlist"
  exit 2
}
set netlist [file normalize $netlist]
if {$spef ne ""} {
  set spef [file normalize $spef]
}

# Driver: one timer session, then the verdict
if {[setting CLOCK_SPREAD_WORKER ""] eq ""} {
  file mkdir $out
  set log [file join $out "${role}_${mode}.log"]
  set ::env(CLOCK_SPREAD_WORKER) 1
  set status [catch {exec [setting STA sta] -no_init -no_splash -exit [info script] > $log 2>@1} message]
  unset ::env(CLOCK_SPREAD_WORKER)
  set text [read [set channel [open $log]]]
  close $channel

  set groups {}
  set summary ""
  set notes {}
  foreach line [split $text "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
      GROUP { lappend groups [lrange $fields 1 end] }
      SUMMARY { set summary [lrange $fields 1 end] }
      MISS { lappend notes [lindex $fields 1] }
    }
  }

  set failed [expr {$status != 0}]
  set lines {}
  if {$summary eq ""} {
    lappend lines "MISS $role/$mode: the timer gave no result (log $log)"
    lappend lines {*}[lrange [split $text "\n"] end-15 end]
    set failed 1
  } else {
    lassign $summary parasitics macro_pins gates spares other_clock
    lappend lines "Clock spread of $netlist at $corner, $mode mode, parasitics $parasitics"
    lappend lines "Left out: $macro_pins SRAM clock pins, $gates clock gates, $spares spare flip-flops\
        with a tied clock, $other_clock registers of other clocks"
    lappend lines [format "  %-10s %9s %11s %9s %9s %8s  %s" group registers "earliest ns" "latest ns" "spread ns" \
        "limit ns" result]
    foreach group $groups {
      lassign $group name count limit earliest earliest_pin latest latest_pin
      set spread [expr {$latest - $earliest}]
      set result ok
      if {$spread > $limit} {
        set result MISS
        set failed 1
      }
      lappend lines [format "  %-10s %9d %11.4f %9.4f %9.4f %8.3f  %s" $name $count $earliest $latest $spread \
          $limit $result]
      lappend lines "      earliest $earliest_pin"
      lappend lines "      latest   $latest_pin"
    }
    foreach group $groups {
      lassign $group name count limit earliest earliest_pin latest latest_pin
      set spread [expr {$latest - $earliest}]
      if {$spread > $limit} {
        lappend lines [format "MISS %s: spread %.4f ns over %.3f ns, %s to %s" $name $spread $limit $earliest_pin \
            $latest_pin]
      }
    }
  }
  foreach note $notes {
    lappend lines "MISS $note"
    set failed 1
  }
  lappend lines "Reports: $out"
  lappend lines [expr {$failed ? "clock spread check: FAIL" : "clock spread check: PASS"}]

  set channel [open [file join $out summary.txt] w]
  puts $channel [join $lines "\n"]
  close $channel
  puts [join $lines "\n"]
  exit $failed
}

# Worker: the slow corner in the functional mode
# Sign-off and the layout flow time the standard cells with the platform's copy (revision 0.1.3), not
# with the kit's newer libs.ref copy (0.1.4), whose pin capacitance ranges differ. The memories come
# from libs.ref, as in sign-off.
read_liberty [file join $platform sg13g2_stdcell_${corner}.lib]
foreach macro $macros {
  read_liberty [file join $sram_lib ${macro}_${corner}.lib]
}
read_verilog $netlist
link_design $top

set parasitics none
if {$spef ne ""} {
  if {[file isdirectory $spef]} {
    read_spef [file join $spef ${corner}.spef]
  } else {
    read_spef $spef
  }
  set parasitics spef
}

# The constraints see the built tree, as in sign-off
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_ROLE) $role
set ::env(SIGNOFF_CORNER) $corner
set ::clock_tree_built 1
set sdc_mode $mode
cd $root
source $sdc
set_propagated_clock [all_clocks]

if {[llength [get_clocks -quiet core_clk]] == 0} {
  puts "MISS\tthe constraints define no core_clk"
  exit 1
}

# Active clock edge of each register cell
# The edge comes from the cell's clock-to-output arc, so a latch or a falling-edge flop is measured at
# its own edge rather than at the rising one.
set edges {}
proc active_edge {cell pin_name} {
  if {[dict exists $::edges $cell $pin_name]} {
    return [dict get $::edges $cell $pin_name]
  }
  set edge ""
  foreach arc_set [$cell timing_arc_sets] {
    foreach arc [$arc_set timing_arcs] {
      if {[$arc role] in {"Reg Clk to Q" "Latch En to Q"} && [[$arc from] name] eq $pin_name} {
        set edge [$arc from_edge_name]
        break
      }
    }
    if {$edge ne ""} {
      break
    }
  }
  dict set ::edges $cell $pin_name $edge
  return $edge
}

# An unreached pin reads INF or -INF
proc arrival_ns {value} {
  if {![string is double -strict $value] || [catch {expr {abs($value) < 1e6}} finite] || !$finite} {
    return ""
  }
  return $value
}

# Register clock pins by kind
set core_pins {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  dict set core_pins [get_full_name $pin] 1
}

set macro_pins 0
set gates [llength [get_cells -quiet -hierarchical -filter "is_clock_gate == 1" *]]
set spares 0
set other_clock 0
set unclocked {}
set unread {}
set registers {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  set instance [$pin instance]
  set instance_name [get_full_name $instance]
  if {[get_property $instance is_memory] || [get_property $instance is_macro]} {
    incr macro_pins
    continue
  }
  if {[get_property $instance is_clock_gate]} {
    continue
  }
  if {![dict exists $core_pins $name]} {
    if {[sta::is_clock $pin]} {
      incr other_clock
    } elseif {[string match spare_* $instance_name] && [sta::pin_sim_logic_value $pin] in {0 1}} {
      incr spares
    } else {
      lappend unclocked $name
    }
    continue
  }
  set cell [$instance liberty_cell]
  set edge [active_edge $cell [get_property $pin lib_pin_name]]
  if {$edge eq ""} {
    lappend unread "$name (no clock-to-output arc in [$cell name])"
    continue
  }
  # The late arrival is measured, with the constraints' OCV and aging derates, so the spread reads
  # about a tenth above one taken without derates. The early arrival goes to the report alone.
  set arrival [arrival_ns [get_property $pin arrival_max_$edge]]
  if {$arrival eq ""} {
    lappend unread "$name (no $edge arrival)"
    continue
  }
  set early [arrival_ns [get_property $pin arrival_min_$edge]]
  set lane -
  regexp {^\\?u_clipper\.lanes\\?\[(\d+)\\?\]\.} $instance_name -> lane
  lappend registers [list $arrival $name [$cell name] $lane $early]
}

foreach name [lrange $unclocked 0 9] {
  puts "MISS\tregister clock pin without a clock: $name"
}
if {[llength $unclocked] > 10} {
  puts "MISS\t[llength $unclocked] register clock pins without a clock in all"
}
foreach name [lrange $unread 0 9] {
  puts "MISS\tcore_clk arrival that cannot be read: $name"
}
if {[llength $unread] > 10} {
  puts "MISS\t[llength $unread] core_clk arrivals that cannot be read in all"
}

# Groups: every core_clk register, then each clipper lane
set registers [lsort -real -index 0 $registers]
set lanes {}
foreach entry $registers {
  set lane [lindex $entry 3]
  if {$lane ne "-"} {
    dict lappend lanes $lane $entry
  }
}

proc group_line {name limit entries} {
  if {[llength $entries] == 0} {
    puts "MISS\t$name has no registers"
    return
  }
  lassign [lindex $entries 0] earliest earliest_pin
  lassign [lindex $entries end] latest latest_pin
  puts [join [list GROUP $name [llength $entries] $limit $earliest $earliest_pin $latest $latest_pin] "\t"]
}

group_line core_clk $core_limit_ns $registers
if {[dict size $lanes] == 0} {
  puts "MISS\tno register of a clipper lane (u_clipper.lanes\[L\].) was found"
}
foreach lane [lsort -integer [dict keys $lanes]] {
  group_line "lane $lane" $lane_limit_ns [dict get $lanes $lane]
}

set report [file join $out "${role}_${mode}.tsv"]
set channel [open $report w]
puts $channel "late_ns\tearly_ns\tpin\tcell\tlane"
foreach entry $registers {
  lassign $entry arrival name cell lane early
  if {$early ne ""} {
    set early [format %.4f $early]
  }
  puts $channel [format "%.4f\t%s\t%s\t%s\t%s" $arrival $early $name $cell $lane]
}
close $channel

puts [join [list SUMMARY $parasitics $macro_pins $gates $spares $other_clock] "\t"]
