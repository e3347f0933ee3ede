# After global placement: scan chains, and the lane and output regions released

source [file join [file dirname [info script]] scan_stitch.tcl]

# The lanes' regions have placed their logic. The placer keeps every cell that is no member out of a
# region, so a repair buffer on a net across the lanes could only stand outside them: on cfr2l one
# inverter drove 632 um across both lanes, at 0.93 ns of slew. Repair and legalization may use the
# lanes' rows from here on. The modulator output registers' box is released with them, and with
# CFR_RELEASE_PORT_CORNER the register port's corner too (config.mk).
set block [ord::get_db_block]
foreach group [$block getGroups] {
  set name [$group getName]
  set corner [expr { $name eq "u_reg_port_corner" && [info exists ::env(CFR_RELEASE_PORT_CORNER)] && $::env(CFR_RELEASE_PORT_CORNER) }]
  if { [string match u_clipper_lane* $name] || $name eq "u_output_pins" || $corner } {
    set name [$group getName]
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if { $region != "NULL" } {
      odb::dbRegion_destroy $region
    }
    puts "Region $name released after global placement"
  }
}
