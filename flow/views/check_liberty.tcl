# Timing views read back: ports, arcs, and one mode and corner per view

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set modes {func shift}
set corners {slow typ fast}
set failures {}

# Both test inputs are held by the modes' constraints (low in func, high in shift), so no arc
# reaches them.
set constant_ports {scan_en test_mode}

# Ports of the netlist, and a wrapper that holds the block once
source [file join [file dirname [info script]] harness.tcl]
set ports [write_harness $views/cfr_top.v $work/views_check.v views_check]

set views_all {}
foreach mode $modes {
  foreach corner $corners {
    lappend views_all ${mode}_$corner
  }
}
define_corners {*}$views_all
foreach view $views_all {
  read_liberty -corner $view $views/cfr_top_$view.lib
}

# Ports and arcs of each view
# A shift view must give every scan input a setup and a hold arc and every scan output a clock to
# output arc, since the chip times the shift through them.
foreach view $views_all {
  set cell [get_lib_cells cfr_top_$view/cfr_top]
  if { $cell == "" } {
    lappend failures "$view: no cell cfr_top"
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

  set roles {}
  set timed {}
  set pin_roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set role [$arc_set role]
    dict incr roles $role
    set to [[$arc_set to] name]
    dict set timed $to 1
    dict lappend pin_roles $to $role
    if { [$arc_set from] != "NULL" } {
      dict set timed [[$arc_set from] name] 1
    }
  }
  set untimed [lsort [lmap pin $pins { if { [dict exists $timed $pin] } continue; set pin }]]
  set missing [lmap port $ports { if { $port in $pins } continue; set port }]
  set extra [lmap pin $pins { if { $pin in $ports } continue; set pin }]
  set counts [join [lmap {role count} [lsort -stride 2 $roles] { format "%s %d" $role $count }] ", "]
  puts "$view: [llength $pins] ports, [tcl::mathop::+ {*}[dict values $roles]] arc sets ($counts),\
    without arcs: [join $untimed {, }]"
  if { [llength $missing] || [llength $extra] } {
    lappend failures "$view: ports differ from the netlist (missing $missing, extra $extra)"
  }
  if { $untimed != [lsort $constant_ports] } {
    lappend failures "$view: ports without arcs are $untimed"
  }
  if { [string match shift_* $view] } {
    set scan_in [lsearch -all -inline $pins {scan_in\[*}]
    set scan_out [lsearch -all -inline $pins {scan_out\[*}]
    foreach pin $scan_in {
      set found [expr { [dict exists $pin_roles $pin] ? [dict get $pin_roles $pin] : {} }]
      if { "setup" ni $found || "hold" ni $found } {
        lappend failures "$view: $pin lacks a setup or a hold arc"
      }
    }
    foreach pin $scan_out {
      set found [expr { [dict exists $pin_roles $pin] ? [dict get $pin_roles $pin] : {} }]
      if { "Reg Clk to Q" ni $found } {
        lappend failures "$view: $pin has no clock to output arc"
      }
    }
    puts "$view: [llength $scan_in] scan inputs with setup and hold arcs, [llength $scan_out] scan outputs\
      with clock to output arcs, [join $constant_ports { and }] held high by the chip"
    if { [llength $scan_in] == 0 || [llength $scan_out] == 0 } {
      lappend failures "$view: no scan ports"
    }
  }
}

# Clock to output at the constraints' load, clocks propagated through the view
read_verilog $work/views_check.v
link_design views_check
create_clock -name core_clk -period 8.398 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_propagated_clock [all_clocks]
set_load 0.020 [all_outputs]

foreach mode $modes {
  set probe [dict get {func mod_valid shift {scan_out[0]}} $mode]
  set arrival {}
  foreach corner $corners {
    set ends [find_timing_paths -to [get_ports $probe] -corner ${mode}_$corner -path_delay max -unconstrained]
    set time [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
    dict set arrival $corner $time
    puts [format "%s_%s: core_clk to %s %.3f ns" $mode $corner $probe $time]
  }
  if { [dict get $arrival slow] <= [dict get $arrival fast] } {
    lappend failures "the slow $mode view's clock to output is not above the fast one's"
  }
}

if { [llength $failures] } {
  puts "LIBERTY CHECK FAILED: [join $failures {; }]"
  exit 1
}
puts "LIBERTY CHECK PASSED"
