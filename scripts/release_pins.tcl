# Port positions of a layout as place_pin commands, sorted by port
# Run: openroad -exit -no_init scripts/release_pins.tcl with PINS_DEF (the layout's DEF), PINS_OUT and
# PINS_HEADER (the first line to write)

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist} {
  read_lef $sram/lef/$macro.lef
}
read_def $::env(PINS_DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set lines {}
foreach bterm [$block getBTerms] {
  set type [[$bterm getNet] getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    continue
  }
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if { [llength $boxes] != 1 } {
    puts stderr "PINS FAIL: port $name has [llength $boxes] shapes, not one"
    exit 1
  }
  set box [lindex $boxes 0]
  set w [expr { ([$box xMax] - [$box xMin]) / double($dbu) }]
  set h [expr { ([$box yMax] - [$box yMin]) / double($dbu) }]
  set x [expr { ([$box xMax] + [$box xMin]) / 2.0 / $dbu }]
  set y [expr { ([$box yMax] + [$box yMin]) / 2.0 / $dbu }]
  lappend lines [format "place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} -pin_size {%.3f %.3f}" \
    $name [[$box getTechLayer] getName] $x $y $w $h]
}
if { [llength $lines] == 0 } {
  puts stderr "PINS FAIL: no signal port in $::env(PINS_DEF)"
  exit 1
}

set out [open $::env(PINS_OUT) w]
puts $out $::env(PINS_HEADER)
foreach line [lsort $lines] {
  puts $out $line
}
close $out
puts "PINS: [llength $lines] ports written to $::env(PINS_OUT)"
