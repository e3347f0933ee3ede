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
