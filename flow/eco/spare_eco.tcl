# Metal-only ECO: a checked change list applied to the routed release layout

set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set_thread_count $::env(NUM_CORES)
source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] reroute_lib.tcl]

eco_read_layout $::env(ECO_SOURCE_DEF)
set block [ord::get_db_block]

# The list names cells and nets without the DEF's escapes, which the database may keep
proc eco_find { kind name } {
  set block [ord::get_db_block]
  foreach form [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $form]
    if { $object != "NULL" } {
      return $object
    }
  }
  error "No [string tolower $kind] $name in the layout"
}

# Change list
# The list is the one that the change-list check wrote, with every tie named by its net. Spare gates
# are held from repair, and a held cell's pins can't be moved, so each is freed for its change.
set channel [open $::env(ECO_CHANGES)]
set statements [split [string trim [read $channel]] "\n"]
close $channel
set freed {}
set renames [dict create]
foreach statement $statements {
  lassign $statement keyword name pin net
  switch $keyword {
    spare {}
    rename {
      dict set renames $name $pin
    }
    net {
      odb::dbNet_create $block $name
    }
    connect - disconnect {
      set inst [eco_find Inst $name]
      if { [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend freed $inst
      }
      set iterm [$inst findITerm $pin]
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      if { $keyword == "connect" } {
        $iterm connect [eco_find Net $net]
      }
    }
    default {
      error "Unknown change: $statement"
    }
  }
}
foreach inst $freed {
  $inst setDoNotTouch 1
}

# A spare that takes the place of an RTL register takes its name too, so that the register pairs
# by name in the equivalence checks. Only the name changes, never the cell or its place.
dict for { old new } $renames {
  [eco_find Inst $old] rename $new
}
puts "Changes applied: [llength $statements]"

# Every other net held as it is
# The router moves neighbours of the nets it routes, whatever their wire type. Each net that the
# list does not touch becomes special, its wires and vias special shapes, so the router sees them
# as fixed and routes the touched nets alone.
set channel [open $::env(ECO_TOUCHED)]
set touched [split [string trim [read $channel]] "\n"]
close $channel
set touched_set [dict create]
foreach name $touched {
  set net [eco_find Net $name]
  dict set touched_set [$net getName] 1
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $touched_set [$net getName]] || [$net getWire] == "NULL" } {
    continue
  }
  set wire [$net getWire]
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if { $via == "NULL" } {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "Nets held: [llength $held], nets to route: [llength $touched]"

# Touched nets
# The clock trunk on Metal4 and Metal5 needs twice the spacing, which the router does not see once
# the trunk is held as special wiring, so the touched nets stay on the layers below it.
set top_layer Metal3
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$top_layer
global_route -guide_file $results/eco_route.guide
set start [clock seconds]
detailed_route -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $top_layer \
  -output_drc $reports/6_eco_spare_drc.rpt
puts "Detailed routing of the touched nets: [expr { [clock seconds] - $start }] s"

# The held nets' shapes can't all be written as special wiring (a pin's access piece may be narrower
# than DEF allows), and only the touched nets are taken from this DEF, so the held wiring goes first.
foreach net $held {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  $net clearSpecial
}
write_def $results/6_eco_spare_routed.def

# The touched nets' statements go into the release DEF, which keeps every other net's wiring as it was.
eco_splice_nets $::env(ECO_SOURCE_DEF) $results/6_eco_spare_routed.def $touched $results/6_eco.def
eco_rename_cells $results/6_eco.def $renames
