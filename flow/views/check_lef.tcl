# Abstract read back: outline, pins, supply straps and the open keep-out

source $::env(CFR_FLOW)/plan.tcl

set views $::env(VIEWS_DIR)
set failures {}

# Ports of the netlist
source [file join [file dirname [info script]] harness.tcl]
set ports [lindex [block_ports $views/cfr_top.v] 0]

# Die of the routed layout
set file [open $::env(VIEWS_SOURCE)/6_final.def]
while { [gets $file line] >= 0 } {
  if { [regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] } {
    continue
  }
  if { [regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1] } {
    break
  }
}
close $file
set die_width [expr { double($x1 - $x0) / $units }]
set die_height [expr { double($y1 - $y0) / $units }]

read_lef $::env(TECH_LEF)
read_lef $views/cfr_top.lef
set master [[ord::get_db] findMaster cfr_top]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set width [expr { double([$master getWidth]) / $dbu }]
set height [expr { double([$master getHeight]) / $dbu }]
puts [format "Outline: LEF %.3f x %.3f um, DEF die %.3f x %.3f um" $width $height $die_width $die_height]
if { abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001 } {
  lappend failures "outline differs from the die"
}

# Pins
set signals {}
foreach mterm [$master getMTerms] {
  set type [$mterm getSigType]
  if { $type == "POWER" || $type == "GROUND" } {
    set straps 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if { [[$box getTechLayer] getName] != "TopMetal1" } {
          lappend failures "[$mterm getName] has a shape on [[$box getTechLayer] getName]"
        }
        incr straps
      }
    }
    puts "Supply pin [$mterm getName] ($type): $straps straps on TopMetal1"
    if { $straps == 0 } {
      lappend failures "[$mterm getName] has no shape"
    }
  } else {
    lappend signals [$mterm getName]
  }
}
puts "Signal pins: [llength $signals] in the LEF, [llength $ports] ports in the netlist"
foreach port $ports {
  if { [lsearch -exact $signals $port] < 0 } {
    lappend failures "no pin $port"
  }
}
foreach pin $signals {
  if { [lsearch -exact $ports $pin] < 0 } {
    lappend failures "pin $pin is no port of the netlist"
  }
}

# Obstructions keep off TopMetal2 and the keep-out
set kx0 [expr { $width - $::plan_keepout }]
set ky0 [expr { $height - $::plan_keepout }]
set layers {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  dict incr layers $layer
  if { $layer == "TopMetal2" } {
    lappend failures "obstruction on TopMetal2"
  }
  if { [$box xMax] > round($kx0 * $dbu) && [$box yMax] > round($ky0 * $dbu) } {
    lappend failures "obstruction on $layer in the keep-out"
  }
}
puts "Obstructions by layer: $layers"

if { [llength $failures] } {
  puts "LEF CHECK FAILED: [join $failures {; }]"
  exit 1
}
puts "LEF CHECK PASSED"
