# Ports of the routed block, and a harness that holds it once

# Every port bit by name, then the names, declarations and connections of a harness
proc block_ports { netlist } {
  set file [open $netlist]
  set ports {}
  set names {}
  set declarations {}
  set connections {}
  while { [gets $file line] >= 0 } {
    if { [regexp {^\s*wire\s} $line] } {
      break
    }
    if { [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction range msb lsb name] } {
      lappend names $name
      lappend declarations "  $direction $range$name;"
      lappend connections ".$name\($name\)"
      if { $range == "" } {
        lappend ports $name
      } else {
        for { set bit [expr { min($msb, $lsb) }] } { $bit <= max($msb, $lsb) } { incr bit } {
          lappend ports "$name\[$bit\]"
        }
      }
    }
  }
  close $file
  if { ![llength $ports] } {
    error "no port declarations in $netlist"
  }
  return [list $ports $names $declarations $connections]
}

proc write_harness { netlist harness top } {
  lassign [block_ports $netlist] ports names declarations connections
  set file [open $harness w]
  puts $file "module $top ([join $names {, }]);"
  puts $file [join $declarations "\n"]
  puts $file "  cfr_top u_block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  return $ports
}
