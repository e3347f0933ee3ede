# Timing views read back: ports, arcs, and one corner per view

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corners {slow typ fast}
set failures {}

# test_mode and scan_en are held low in the functional mode, so no arc reaches them.
set constant_ports {scan_en test_mode}

# Ports of the netlist, and a wrapper that holds the block once
set file [open $views/cfr_top.v]
set ports {}
set names {}
set declarations {}
set connections {}
while { [gets $file line] >= 0 } {
  if { [regexp {^\s*wire\s} $line] } {
    break
  }
  if { [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range msb lsb name] } {
    lappend names $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
    if { $range == "" } {
      lappend ports $name
    } else {
      for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
        lappend ports "$name\[$bit\]"
      }
    }
  }
}
close $file

set file [open $work/views_check.v w]
puts $file "module views_check ([join $names {, }]);"
puts $file [join $declarations "\n"]
puts $file "  cfr_top u_block ([join $connections {, }]);"
puts $file "endmodule"
close $file

define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/cfr_top_$corner.lib
}

# Ports and arcs of each view
foreach corner $corners {
  set cell [get_lib_cells cfr_top_$corner/cfr_top]
  if { $cell == "" } {
    lappend failures "$corner: no cell cfr_top"
    continue
  }
  set pins {}
  set iterator [$cell liberty_port_iterator]
  while { [$iterator has_next] } {
    set port [$iterator next]
    if { [$port is_pwr_gnd] } {
      continue
    }
    if { [$port is_bus] } {
      set members [$port member_iterator]
      while { [$members has_next] } {
        lappend pins [[$members next] name]
      }
      $members finish
    } else {
      lappend pins [$port name]
    }
  }
  $iterator finish

  set arcs 0
  set timed {}
  foreach arc_set [$cell timing_arc_sets] {
    incr arcs
    dict set timed [[$arc_set to] name] 1
    if { [$arc_set from] != "NULL" } {
      dict set timed [[$arc_set from] name] 1
    }
  }
  set untimed [lsort [lmap pin $pins { if { [dict exists $timed $pin] } continue; set pin }]]
  set missing [lmap port $ports { if { $port in $pins } continue; set port }]
  set extra [lmap pin $pins { if { $pin in $ports } continue; set pin }]
  puts "$corner: [llength $pins] ports, $arcs arc sets, without arcs: [join $untimed {, }]"
  if { [llength $missing] || [llength $extra] } {
    lappend failures "$corner: ports differ from the netlist (missing $missing, extra $extra)"
  }
  if { $untimed != [lsort $constant_ports] } {
    lappend failures "$corner: ports without arcs are $untimed"
  }
}

# Clock to output of mod_valid at the constraints' load, clocks propagated through the view
read_verilog $work/views_check.v
link_design views_check
create_clock -name core_clk -period 8.398 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

set arrival {}
foreach corner $corners {
  set ends [find_timing_paths -to [get_ports mod_valid] -corner $corner -path_delay max -unconstrained]
  set time [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
  dict set arrival $corner $time
  puts [format "%s: core_clk to mod_valid %.3f ns" $corner $time]
}
if { [dict get $arrival slow] <= [dict get $arrival fast] } {
  lappend failures "the slow view's clock to output is not above the fast view's"
}

if { [llength $failures] } {
  puts "LIBERTY CHECK FAILED: [join $failures {; }]"
  exit 1
}
puts "LIBERTY CHECK PASSED"
