# Timing view of one corner, in a session with only that corner loaded

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set corner $::env(VIEW_CORNER)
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
  file mkdir $work/aged
  set aged {}
  foreach library $libraries {
    set copy $work/aged/[file tail $library]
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

# Functional constraints at the corner's role, without the driver on the inputs
set ::sdc_mode func
set ::sdc_role [dict get {slow slow typ typical fast fast} $corner]
set ::clock_tree_built 1
read_sdc $work/cfr_views.sdc
if { [info exists ::late_cell_derate] } {
  puts "Late cell derate of the $::sdc_role role in the constraints: $::late_cell_derate"
}

# The model writer keeps derates on the port checks but drops them on the output arcs. They are
# removed here so that both stand on the libraries alone, and the chip applies its own variation.
unset_timing_derate

report_checks -path_delay max -to [get_ports mod_valid] -format full_clock_expanded
report_checks -path_delay min -to [get_ports mod_valid] -format full_clock_expanded

write_timing_model -library_name cfr_top_$corner -cell_name cfr_top $views/cfr_top_$corner.lib
