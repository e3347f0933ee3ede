# Clock slew at every pin of the clock trees, at each corner and mode
#
#   CLOCK_SLEW_NETLIST=NETLIST.v [CLOCK_SLEW_SPEF=DIR_OR_FILE] sta -no_init -no_splash -exit scripts/check_clock_slew.tcl
#
# CLOCK_SLEW_SPEF is a folder with one CORNER.spef for each corner (as the sign-off run writes them) or one
# file for every corner. CLOCK_SLEW_SDC, CLOCK_SLEW_TOP and CHECK_OUT have defaults below.

set root [file normalize [file join [file dirname [info script]] ..]]
set limit_ns 0.4
set worst_count 5

set corners {
  slow    slow_1p08V_125C slow_1p08V_125C
  typical typ_1p20V_25C   typ_1p20V_25C
  fast    fast_1p32V_m40C fast_1p32V_m55C
}
set modes {func shift}
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlist [setting CLOCK_SLEW_NETLIST ""]
set spef [setting CLOCK_SLEW_SPEF ""]
set sdc [file normalize [setting CLOCK_SLEW_SDC [file join $root constraints cfr.sdc]]]
set top [setting CLOCK_SLEW_TOP cfr_top]
set out [file normalize [setting CHECK_OUT [file join $root build checks clock_slew]]]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms ihp-sg13g2 lib]
set sram_lib [file join [setting PDK_ROOT /opt/pdk] ihp-sg13g2 libs.ref sg13g2_sram lib]

if {$netlist eq ""} {
  puts "CLOCK_SLEW_NETLIST names no netlist"
  exit 2
}
set netlist [file normalize $netlist]
if {$spef ne ""} {
  set spef [file normalize $spef]
}

# Driver: one timer session for each corner and mode
if {[setting CLOCK_SLEW_CORNER ""] eq ""} {
  file mkdir $out
  set timer [setting STA sta]
  set failed 0
  set rows {}
  foreach {role corner sram_corner} $corners {
    foreach mode $modes {
      set log [file join $out "${role}_${mode}.log"]
      set ::env(CLOCK_SLEW_CORNER) $role
      set ::env(CLOCK_SLEW_MODE) $mode
      set status [catch {exec $timer -no_init -no_splash -exit [info script] > $log 2>@1} message]
      set text [read [set channel [open $log]]]
      close $channel
      set summary ""
      set worst {}
      foreach line [split $text "\n"] {
        if {[string match "SUMMARY *" $line]} {
          set summary $line
        } elseif {[string match "WORST *" $line]} {
          lappend worst [string range $line 6 end]
        }
      }
      if {$summary eq ""} {
        puts "MISS $role/$mode: the timer gave no result (log $log)"
        puts [join [lrange [split $text "\n"] end-15 end] "\n"]
        set failed 1
        continue
      }
      lassign $summary - pins over worst_slew worst_pin parasitics
      lappend rows [list $role $mode $pins $over $worst_slew $worst_pin $parasitics]
      puts "$role/$mode worst clock pins"
      foreach line $worst {
        puts "  $line"
      }
      if {$status != 0 || $over > 0} {
        set failed 1
      }
    }
  }
  unset ::env(CLOCK_SLEW_CORNER) ::env(CLOCK_SLEW_MODE)

  puts "Clock slew of $netlist (limit $limit_ns ns)"
  puts [format "  %-8s %-6s %7s %5s %9s  %-10s %s" role mode pins over "worst ns" parasitics "worst pin"]
  foreach row $rows {
    lassign $row role mode pins over worst_slew worst_pin parasitics
    puts [format "  %-8s %-6s %7d %5d %9.3f  %-10s %s" $role $mode $pins $over $worst_slew $parasitics $worst_pin]
    if {$over > 0} {
      puts [format "MISS %s/%s: %d clock pins over %.1f ns, worst %.3f ns at %s" $role $mode $over $limit_ns $worst_slew $worst_pin]
    }
  }
  puts "Reports: $out"
  if {$failed} {
    puts "clock slew check: FAIL"
    exit 1
  }
  puts "clock slew check: PASS"
  exit 0
}

# Worker: one corner and one mode
set role $::env(CLOCK_SLEW_CORNER)
set mode $::env(CLOCK_SLEW_MODE)
set at [lsearch -exact $corners $role]
set corner [lindex $corners [expr {$at + 1}]]
set sram_corner [lindex $corners [expr {$at + 2}]]

# Sign-off and the layout flow time the standard cells with the platform's copy (revision 0.1.3), not
# with the kit's newer libs.ref copy (0.1.4), whose pin capacitance ranges differ. The memories come
# from libs.ref, as in sign-off.
read_liberty [file join $platform sg13g2_stdcell_${corner}.lib]
foreach macro $macros {
  read_liberty [file join $sram_lib ${macro}_${sram_corner}.lib]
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

# Every pin that a clock reaches: tree buffers and inverters, clock gates, register and SRAM clock pins
set slews {}
foreach pin [get_pins -hierarchical *] {
  if {[sta::is_clock $pin]} {
    lappend slews [list [get_property $pin slew_max] [get_full_name $pin] [[[$pin instance] cell] name]]
  }
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::is_clock $pin]} {
    lappend slews [list [get_property $pin slew_max] [get_full_name $port] port]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]

set report [file join $out "${role}_${mode}.tsv"]
set channel [open $report w]
puts $channel "slew_ns\tpin\tcell"
set over 0
foreach entry $slews {
  lassign $entry slew name cell
  puts $channel [format "%.4f\t%s\t%s" $slew $name $cell]
  if {$slew > $limit_ns} {
    incr over
  }
}
close $channel

foreach entry [lrange $slews 0 [expr {$worst_count - 1}]] {
  lassign $entry slew name cell
  puts [format "WORST %.3f ns  %s (%s)" $slew $name $cell]
}
if {[llength $slews] == 0} {
  puts "No pin of the design is on a clock network."
  exit 1
}
lassign [lindex $slews 0] worst_slew worst_pin
puts "SUMMARY [llength $slews] $over $worst_slew $worst_pin $parasitics"
