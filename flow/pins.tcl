# Pin sides by interface

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [plan_die] dx0 dy0 dx1 dy1
set mid [plan_mid_y]
set channel_low [expr { $mid - $::plan_channel / 2.0 + 10.0 }]
set channel_high [expr { $mid + $::plan_channel / 2.0 - 10.0 }]

# The register port and the test pins share the south edge east of the south macro row.
set south_x0 0.0
foreach name $::plan_south_row {
  lassign [plan_box_um [[plan_macro $name] getBBox]] mx0 my0 mx1 my1
  set south_x0 [expr { max($south_x0, $mx1 + $::plan_halo_x + 20.0) }]
}
set south_x1 [expr { $dx1 - 20.0 }]

set sides [list \
  left $channel_low $channel_high {frm_* sym_strobe core_clk core_rst_n} \
  right $channel_low $channel_high {mod_*} \
  bottom $south_x0 $south_x1 {reg_* test_mode scan_*}]

set placed {}
foreach {edge begin end patterns} $sides {
  set names {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $edge $begin $end]
  puts [format "Pins on %-6s %8.2f to %8.2f: %d" $edge $begin $end [llength $names]]
  lappend placed {*}$names
}

foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  if { [lsearch -exact $placed [$bterm getName]] < 0 } {
    utl::error FLW 904 "Port [$bterm getName] has no side in the pin plan."
  }
}

# No pin on the keep-out's edges
lassign [plan_keepout_box] kx0 ky0 kx1 ky1
exclude_io_pin_region -region [format "top:%.2f-%.2f" $kx0 $kx1] -region [format "right:%.2f-%.2f" $ky0 $ky1]
