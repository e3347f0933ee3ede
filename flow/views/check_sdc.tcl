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

# Clock uncertainty on both sides of every clock and pin that has any
# Uncertainty given at a pin takes the place of its clock's on both sides, so an object given one
# side alone is timed with none on the other.
set sides {}
foreach line [regexp -all -inline -line {^set_clock_uncertainty\M.*$} $text] {
  if { [regexp -- {-(from|to|rise_from|fall_from|rise_to|fall_to)\M} $line] } {
    # Between two clocks: the pair is the line without its side and value
    regsub -all -- {\s-(setup|hold)\M|\s-?[0-9.]+(e-?[0-9]+)?(\s|$)} $line " " pair
    set objects [list "pair [string trim $pair]"]
  } else {
    set objects {}
    foreach {all kind names} [regexp -all -inline {\[get_(clocks|pins|ports)\s+([^\]]*)\]} $line] {
      foreach name [string map {\{ "" \} ""} $names] {
        lappend objects "$kind $name"
      }
    }
    # A clock is written by its bare name after the value.
    if { ![llength $objects] && [regexp {\s-?[0-9.]+(e-?[0-9]+)?\s+([^\[\]\-][^\[\]]*)$} $line all exponent names] } {
      foreach name [string map {\{ "" \} ""} $names] {
        lappend objects "clocks $name"
      }
    }
  }
  if { ![llength $objects] } {
    lappend failures "set_clock_uncertainty names no clock, pin or port: $line"
    continue
  }
  set given {}
  foreach side {setup hold} {
    if { [regexp -- "-$side\\M" $line] } {
      lappend given $side
    }
  }
  if { ![llength $given] } {
    set given {setup hold}
  }
  foreach object $objects {
    foreach side $given {
      dict lappend sides $object $side
    }
  }
}
set alone {}
dict for {object given} $sides {
  if { [lsearch $given setup] < 0 || [lsearch $given hold] < 0 } {
    lappend alone "[join [lrange $object 1 end]] ([lindex $given 0] alone)"
  }
}
puts "$mode: clock uncertainty on [dict size $sides] objects, [llength $alone] with one side only"
if { [llength $alone] } {
  lappend failures "clock uncertainty on one side only: [join [lrange $alone 0 4] {, }][expr { [llength $alone] > 5 ? " and [expr { [llength $alone] - 5 }] more" : "" }]"
}

if { [llength $failures] } {
  puts "SDC CHECK FAILED ($mode): [join $failures {; }]"
  exit 1
}
puts "SDC CHECK PASSED ($mode)"
