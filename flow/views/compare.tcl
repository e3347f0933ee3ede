# Port timing of one view, or of the routed block it stands for, in a harness of one instance

source [file join [file dirname [info script]] harness.tcl]

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_SIDE)
set out $::env(VIEW_TIMING_OUT)
file mkdir [file dirname $out]
set aging [expr { $corner == "slow" ? $::env(VIEWS_AGING) : 1.0 }]

# Block
# The view stands as one instance in a harness with the block's ports. The routed netlist is timed
# as the harness's top itself, since a load set on a harness port never reaches the block's port
# net once that net has the block's parasitics (20 fF moved no flat arrival).
if { $side == "view" } {
  set harness [file rootname $out].v
  set ports [write_harness $views/cfr_top.v $harness views_harness]
  read_liberty $::env(VIEW_LIB)
  read_verilog $harness
  link_design views_harness
} else {
  # The bare run at the slow corner reads the aged libraries that the view was written from.
  set ports [lindex [block_ports $views/cfr_top.v] 0]
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    if { $side == "flat_bare" && $corner == "slow" } {
      set library $::env(VIEWS_WORK)/aged_$mode/[file tail $library]
    }
    read_liberty $library
  }
  read_verilog $views/cfr_top.v
  link_design cfr_top
  read_spef $views/cfr_top_$corner.spef
}

# Port constraints of the mode, as the chip gets them
# The view has no internal pins. The driving cells give way to the harness's input transition.
set file [open $views/cfr_top_$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines {}
foreach line [split $text "\n"] {
  if { [regexp {^\s*(#|current_design|set_driving_cell)} $line] } {
    continue
  }
  if { $side == "view" && [regexp {get_pins} $line] } {
    continue
  }
  lappend lines $line
}
set sdc [file rootname $out].sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $sdc

set_input_transition $::env(VIEW_INPUT_TRANSITION) [all_inputs]
set_load $::env(VIEW_OUTPUT_LOAD) [all_outputs]
set_propagated_clock [all_clocks]
sta::set_crpr_enabled 1

# Worst figure of each port: slack at an input, arrival at an output
# A path bound by set_max_delay also ends where a constant blocks it (at a mux input, for example).
# Such an end has no clock and no check, and the view has no arc for it, so it is left out.
proc port_figures { setting ports directions } {
  set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  set rows {}
  foreach port $ports {
    if { $port in $clocks } {
      continue
    }
    set object [get_ports $port]
    set direction [get_property $object direction]
    if { $direction ni $directions } {
      continue
    }
    foreach delay {max min} {
      set value -
      if { $direction == "input" } {
        set figure [dict get {max setup_slack min hold_slack} $delay]
        foreach path [find_timing_paths -from $object -path_delay $delay -group_path_count 1000 -endpoint_path_count 1] {
          if { [get_property $path endpoint_clock] in {"" NULL} } {
            continue
          }
          set slack [get_property $path slack]
          if { $value == "-" || $slack < $value } {
            set value $slack
          }
        }
      } else {
        set figure [dict get {max late_arrival min early_arrival} $delay]
        set paths [find_timing_paths -to $object -path_delay $delay]
        if { [llength $paths] } {
          set value [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
        }
      }
      if { $value != "-" } {
        set value [format %.4f $value]
      }
      lappend rows [join [list $setting $port $figure $value] "\t"]
    }
  }
  return $rows
}

# Bare: the view as written, against the flat block as the view was written. The output arcs carry
# no variation, and the port checks carry the block's own (5% on cells and nets), relative to the
# libraries read.
# Derated: the view under the chip's derate, against the flat block under its own sign-off setting
# (5% on cells and nets, 1.113 late on cells at the slow corner, which holds the aging), with clock
# reconvergence pessimism removed. The slow view's arcs are aged already, so its early derate is
# divided by the aging.
if { $side == "view" } {
  set rows [port_figures bare $ports {input output}]
  set_timing_derate -early -cell_delay [expr { $::env(VIEW_CHIP_EARLY) / $aging }]
  set_timing_derate -late -cell_delay $::env(VIEW_CHIP_LATE)
  lappend rows {*}[port_figures derated $ports {input output}]
} elseif { $side == "flat_bare" } {
  set_timing_derate -early -cell_delay [expr { 0.95 / $aging }]
  set_timing_derate -late -cell_delay 1.05
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set rows [port_figures bare $ports input]
  unset_timing_derate
  lappend rows {*}[port_figures bare $ports output]
} else {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay [expr { 1.05 * $aging }]
  set_timing_derate -early -net_delay 0.95
  set_timing_derate -late -net_delay 1.05
  set rows [port_figures derated $ports {input output}]
}

set file [open $out w]
puts $file [join $rows "\n"]
close $file
puts "[llength $rows] port figures in $out"
