# Causes of the port-check margins of one view, measured on the routed block at the view's mode and corner

source [file join [file dirname [info script]] harness.tcl]

set views $::env(VIEWS_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set side $::env(VIEW_CAUSE_SIDE)
set out $::env(VIEW_CAUSE_OUT)
file mkdir [file dirname $out]
set aging [expr { $corner == "slow" ? $::env(VIEWS_AGING) : 1.0 }]

# Block
# The tables side reads the libraries that the view was written from, aged at the slow corner. The
# derate side reads the kit's libraries and puts the aging into the late cell derate, as sign-off does.
set ports [lindex [block_ports $views/cfr_top.v] 0]
foreach library $::env([string toupper $corner]_LIB_FILES) {
  if { $side == "tables" && $corner == "slow" } {
    set library $::env(VIEWS_WORK)/aged_$mode/[file tail $library]
  }
  read_liberty $library
}
read_verilog $views/cfr_top.v
link_design cfr_top
read_spef $views/cfr_top_$corner.spef

# Port constraints of the mode, as the chip gets them
set file [open $views/cfr_top_$mode.sdc]
set text [string map [list "\\\n" " "] [read $file]]
close $file
set lines [lsearch -all -inline -not -regexp [split $text "\n"] {^\s*(#|current_design|set_driving_cell)}]
set sdc [file rootname $out].sdc
set file [open $sdc w]
puts $file [join $lines "\n"]
close $file
read_sdc $sdc

set_input_transition $::env(VIEW_INPUT_TRANSITION) [all_inputs]
set_load $::env(VIEW_OUTPUT_LOAD) [all_outputs]
set_propagated_clock [all_clocks]
sta::set_crpr_enabled 1

# Block's own variation, with the aging in the tables or in the derate
if { $side == "tables" } {
  set_timing_derate -early -cell_delay [expr { 0.95 / $aging }]
  set_timing_derate -late -cell_delay 1.05
} elseif { $side == "derate" } {
  set_timing_derate -early -cell_delay 0.95
  set_timing_derate -late -cell_delay [expr { 1.05 * $aging }]
} else {
  error "VIEW_CAUSE_SIDE is $side, not tables or derate"
}
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Worst slack of every input check, and the clock latency that a bound ignores
# A max delay that ignores clock latency (the reset pins' 8 ns) still meets a register clocked
# through the tree. The view's arc to that register takes the early clock latency off the data
# arrival, and the chip's copy of the bound then ignores only the latency of the view's clock pin.
# So the view's slack is the worst of slack plus latency over the registers, where the block's is
# the worst slack alone, and the difference is the latency that the bound ignores.
set clocks [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
set rows {}
set bounded 0
foreach port $ports {
  set object [get_ports $port]
  if { $port in $clocks || [get_property $object direction] != "input" } {
    continue
  }
  foreach delay {max min} {
    set figure [dict get {max setup_slack min hold_slack} $delay]
    set worst -
    set worst_seen -
    set ignored 0
    foreach path [find_timing_paths -from $object -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
      if { [get_property $path endpoint_clock] in {"" NULL} } {
        continue
      }
      set slack [get_property $path slack]
      set seen $slack
      if { [$path is_path_delay] } {
        if { $delay == "min" } {
          error "$port: a min delay bound meets a register, and no margin is derived for it"
        }
        set latency [sta::time_sta_ui [$path target_clk_delay]]
        set seen [expr { $slack + $latency }]
        set ignored 1
      }
      if { $worst == "-" || $slack < $worst } {
        set worst $slack
      }
      if { $worst_seen == "-" || $seen < $worst_seen } {
        set worst_seen $seen
      }
    }
    if { $worst != "-" } {
      lappend rows [join [list check $port $figure [format %.4f $worst]] "\t"]
    } else {
      lappend rows [join [list check $port $figure -] "\t"]
    }
    if { $ignored } {
      lappend rows [join [list latency $port $figure [format %.4f [expr { $worst_seen - $worst }]]] "\t"]
      incr bounded
    }
  }
}

set file [open $out w]
puts $file [join $rows "\n"]
close $file
puts "[llength $rows] cause figures in $out, $bounded input bounds that ignore clock latency"
