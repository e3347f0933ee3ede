# Timing view of one mode and corner, in a session with only that corner loaded

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set name cfr_top_${mode}_$corner
set libraries $::env([string toupper $corner]_LIB_FILES)

# Copy of a library with every cell delay scaled, index and check tables untouched
proc aged_library { source target factor } {
  set file [open $source]
  set text [read $file]
  close $file
  set number {-?[0-9]+(\.[0-9]*)?([eE][-+]?[0-9]+)?}
  set result ""
  set at 0
  set groups 0
  while { [regexp -start $at -indices {\m(cell_rise|cell_fall)\s*\([^)]*\)\s*\{[^\}]*\}} $text group] } {
    lassign $group first last
    set body [string range $text $first $last]
    set cut [string first values $body]
    if { $cut < 0 } {
      utl::error FLW 923 "A delay table in [file tail $source] has no values."
    }
    set values [string range $body $cut end]
    regsub -all -- $number $values "\[format %.6g \[expr {\\0 * $factor}\]\]" values
    append result [string range $text $at [expr { $first - 1 }]]
    append result [string range $body 0 [expr { $cut - 1 }]]
    append result [subst -novariables -nobackslashes $values]
    set at [expr { $last + 1 }]
    incr groups
  }
  append result [string range $text $at end]
  set file [open $target w]
  puts -nonewline $file $result
  close $file
  puts [format "Aged %s: %d delay tables times %s" [file tail $source] $groups $factor]
}

# Aging
# The integrator times the chip at end of life, so the slow view carries the aging in its delays.
# The constraints hold it in the slow role's late derate, but the timing model writer does not apply
# derates to the output arcs, so the libraries of this session carry it instead.
if { $corner == "slow" } {
  file mkdir $work/aged_$mode
  set aged {}
  foreach library $libraries {
    set copy $work/aged_$mode/[file tail $library]
    aged_library $library $copy $::env(VIEWS_AGING)
    lappend aged $copy
  }
  set libraries $aged
}

foreach library $libraries {
  read_liberty $library
}
read_db $::env(VIEWS_SOURCE)/6_final.odb
read_spef $views/cfr_top_$corner.spef

# The mode's constraints at the corner's role, without the driver on the inputs
set ::sdc_mode $mode
set ::sdc_role [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
read_sdc $work/cfr_views.sdc
# On-chip variation in the port checks
# The model writer keeps derates in the setup and hold arcs of the inputs but drops them on the
# output arcs, and the chip's own derate on the view reaches only the output arcs. So the checks
# carry the block's own variation here. At the slow corner the libraries are aged already, so the
# constraints' derates are divided by the aging (late 1.113 / 1.06 = 1.05, early 0.95 / 1.06).
if { ![info exists ::late_cell_derate] } {
  utl::error FLW 924 "The constraints set no late cell derate."
}
set aging [expr { $corner == "slow" ? $::env(VIEWS_AGING) : 1.0 }]
set_timing_derate -early -cell_delay [expr { 0.95 / $aging }]
set_timing_derate -late -cell_delay [expr { $::late_cell_derate / $aging }]
puts [format "Cell derates in the checks: early %.4f, late %.4f" [expr { 0.95 / $aging }] [expr { $::late_cell_derate / $aging }]]

set probe [dict get {func mod_valid shift {scan_out[0]}} $mode]
report_checks -path_delay max -to [get_ports $probe] -format full_clock_expanded
report_checks -path_delay min -to [get_ports $probe] -format full_clock_expanded

write_timing_model -library_name $name -cell_name cfr_top $::env(VIEW_LIB_OUT)
