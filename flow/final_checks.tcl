# Clock tree figures on the extracted layout, and the trunk kept off the macros

source [file join [file dirname [info script]] clock_tree.tcl]

clock_report slow
clock_report fast
clock_limits

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set crossings 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    foreach box $macros {
      if { [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax] } {
        incr crossings
        puts "Trunk wire of [$net getName] on [[$shape getTechLayer] getName] crosses a macro"
      }
    }
  }
}
puts "Clock trunk wires over macros: $crossings"
