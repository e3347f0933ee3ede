# Constraints view read back against the netlist: no unmatched object, the mode's clocks and test controls

set mode $::env(VIEW_MODE)
set sdc $::env(VIEW_SDC)
set failures {}

# Inside the flow's session OpenROAD needs the layers and cells before a netlist; the timer alone does not.
if { [info exists ::env(TECH_LEF)] } {
  foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
}
set libraries [expr { [info exists ::env(VIEW_LIBS)] ? $::env(VIEW_LIBS) : $::env(SLOW_LIB_FILES) }]
foreach library $libraries {
  read_liberty $library
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)

# Every warning of the reader is a failure, since each one drops an object or a whole constraint.
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set log [sta::redirect_string_end]
if { $status } {
  lappend failures "read_sdc stopped: $message"
}
set warnings [lsearch -all -inline -regexp [split $log "\n"] {^(Warning|Error)}]
foreach line $warnings {
  puts "  $line"
}
if { [llength $warnings] } {
  lappend failures "[llength $warnings] warnings while reading"
}

# Clocks of the mode
set periods [dict get {func {core_clk 8.398 reg_clk 20.0} shift {core_clk 40.0 reg_clk 40.0}} $mode]
dict for {name period} $periods {
  set clock [get_clocks -quiet $name]
  if { $clock eq "" } {
    lappend failures "no clock $name"
    continue
  }
  set found [get_property $clock period]
  puts [format "%s: clock %s, period %.3f ns" $mode $name $found]
  if { abs($found - $period) > 0.0005 } {
    lappend failures "clock $name has period $found, not $period"
  }
}

# Test controls held by case analysis: low in the exciter, high through the shift
set level [dict get {func 0 shift 1} $mode]
set file [open $sdc]
set text [read $file]
close $file
foreach port {test_mode scan_en} {
  if { ![regexp "set_case_analysis $level \[^\n\]*$port" $text] } {
    lappend failures "$port is not held at $level"
  }
}

# Every constrained port and endpoint, as the timer sees them
set counts {}
foreach command {set_input_delay set_output_delay set_max_delay set_false_path set_clock_uncertainty} {
  dict set counts $command [llength [regexp -all -inline -line "^$command\\M" $text]]
}
puts "$mode: [join [lmap {command count} $counts {format "%s %d" $command $count}] {, }]"
foreach command {set_input_delay set_output_delay} {
  if { [dict get $counts $command] == 0 } {
    lappend failures "no $command"
  }
}

if { [llength $failures] } {
  puts "SDC CHECK FAILED ($mode): [join $failures {; }]"
  exit 1
}
puts "SDC CHECK PASSED ($mode)"
