# Pins near the slew limit on a routed layout's parasitics, for the routed clock balance's rounds
#
#   SLEW_NETLIST=N.v SLEW_SPEF=SLOW.spef SLEW_SHARE=0.9 SLEW_OUT=PINS.txt sta -no_init -no_splash -exit flow/slew_pins.tcl
#
# The constraints' limits (0.8 ns, 0.4 ns on clock paths) are tightened to SLEW_SHARE of themselves,
# and every pin over the tightened limit at the slow corner is listed with its slew.

set root [file normalize [file join [file dirname [info script]] ..]]
set corner slow_1p08V_125C
read_liberty [file join $::env(FLOW_HOME) platforms ihp-sg13g2 lib sg13g2_stdcell_${corner}.lib]
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_liberty [file join $::env(PDK_ROOT) ihp-sg13g2 libs.ref sg13g2_sram lib ${macro}_${corner}.lib]
}
read_verilog $::env(SLEW_NETLIST)
link_design cfr_top
read_spef $::env(SLEW_SPEF)
set ::clock_tree_built 1
set sdc_mode func
set sdc_role slow
cd $root
source constraints/cfr.sdc
set_propagated_clock [all_clocks]
set share $::env(SLEW_SHARE)
set_max_transition [expr { 0.8 * $share }] [current_design]
set_max_transition -clock_path [expr { 0.4 * $share }] [all_clocks]
with_output_to_variable text { report_check_types -max_slew -violators }
set channel [open $::env(SLEW_OUT) w]
set count 0
foreach line [split $text "\n"] {
  if { [regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> pin limit slew slack] } {
    puts $channel "$pin\t$slew\t$limit"
    incr count
  }
}
close $channel
puts "SLEW PINS $count"
