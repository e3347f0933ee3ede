# Routing room by layer, and no Metal5 over the memories

source [file join [file dirname [info script]] global_route.tcl]

# The macros block Metal1 to Metal4 themselves. Taking Metal5 over them out of the global router's
# capacity keeps the clock trunk, like every other net, off the arrays.
set block [ord::get_db_block]
set per_micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set region [lmap dbu [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr { double($dbu) / $per_micron } }]
  set_global_routing_region_adjustment $region -layer Metal5 -adjustment 1.0
}

# Metal4 ring at each macro
# The SRAMs' supply pins run upright on Metal4 to their edges, and the router holds the clock trunk to
# the layer's spacing from them, not the trunk's double spacing. A ring of obstruction as wide as that
# spacing keeps every Metal4 shape twice the spacing from a macro. Metal5 gets none, because the
# supply straps cross the macro edges there.
set metal4 [[[ord::get_db] getTech] findLayer Metal4]
set ring [$metal4 getSpacing]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $ring }]
  set y0 [expr { [$box yMin] - $ring }]
  set x1 [expr { [$box xMax] + $ring }]
  set y1 [expr { [$box yMax] + $ring }]
  odb::dbObstruction_create $block $metal4 $x0 $y0 $x1 [$box yMin]
  odb::dbObstruction_create $block $metal4 $x0 [$box yMax] $x1 $y1
  odb::dbObstruction_create $block $metal4 $x0 [$box yMin] [$box xMin] [$box yMax]
  odb::dbObstruction_create $block $metal4 [$box xMax] [$box yMin] $x1 [$box yMax]
}
puts [format "Metal4 ring of %.2f um at every macro" [expr { double($ring) / $per_micron }]]
