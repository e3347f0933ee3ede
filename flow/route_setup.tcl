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

# Keep-out at the supply grid's patches and vias on Metal4 and Metal5
# The router holds the clock trunk to its double spacing from a supply shape that runs beside it, but
# only to the layer's spacing at a corner: on release 3.1 a Metal5 trunk piece ended 0.417 um
# diagonally from a VSS fill patch of the grid's via stack, against 0.42 um. Each such patch and each
# via's metal on the two layers gets an obstruction that reaches the layer's spacing beyond it, so
# that every wire keeps twice the spacing from it. The straps themselves run beside the trunk.
set tech [[ord::get_db] getTech]
set keepout [dict create]
foreach name {Metal4 Metal5} {
  dict set keepout $name [dict create]
}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if { ![$sbox isVia] } {
        set layer [$sbox getTechLayer]
        if { [$sbox getWireShapeType] == "DRCFILL" && [dict exists $keepout [$layer getName]] } {
          dict set keepout [$layer getName] [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] 1
        }
        continue
      }
      set via [$sbox getBlockVia]
      if { $via == "NULL" } {
        set via [$sbox getTechVia]
      }
      lassign [$sbox getViaXY] vx vy
      foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if { [dict exists $keepout [$layer getName]] } {
          dict set keepout [$layer getName] [list [expr { $vx + [$box xMin] }] [expr { $vy + [$box yMin] }] \
            [expr { $vx + [$box xMax] }] [expr { $vy + [$box yMax] }]] 1
        }
      }
    }
  }
}
dict for {name boxes} $keepout {
  set layer [$tech findLayer $name]
  set reach [$layer getSpacing]
  foreach box [dict keys $boxes] {
    lassign $box x0 y0 x1 y1
    odb::dbObstruction_create $block $layer [expr { $x0 - $reach }] [expr { $y0 - $reach }] \
      [expr { $x1 + $reach }] [expr { $y1 + $reach }]
  }
  puts [format "%s keep-out of %.2f um at %d supply patches and via pads" $name \
    [expr { double($reach) / $per_micron }] [dict size $boxes]]
}
