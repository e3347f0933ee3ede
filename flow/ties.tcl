# Shared tie cells after placement

source [file join [file dirname [info script]] plan.tcl]

# The floorplan gives every tied pin a tie cell of its own, and placement repair merges only some of
# them; the SRAMs' many constant pins keep one each. Here every tied pin is gathered again, by its
# driver's function, and split by place into groups that a single tie cell can serve. A group holds
# at most the library's fan-out limit of pins within a box of at most plan_tie_span um of
# half-perimeter, which keeps each tie net short and quiet (doc/plan.rst, Tie cells).
proc tie_pin_location { iterm } {
  set box [$iterm getBBox]
  if { [$box xMax] > [$box xMin] } {
    return [list [plan_um [expr { ([$box xMin] + [$box xMax]) / 2 }]] [plan_um [expr { ([$box yMin] + [$box yMax]) / 2 }]]]
  }
  return [plan_inst_center [$iterm getInst]]
}

proc tie_span { group } {
  set xs {}
  set ys {}
  foreach item $group {
    lappend xs [lindex $item 1]
    lappend ys [lindex $item 2]
  }
  return [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
}

# Items are {iterm x y}. Pins are swept in bands of half the span, west to east and back, and a
# group closes when one more pin would break either limit.
proc tie_groups { items } {
  set band_height [expr { $::plan_tie_span / 2.0 }]
  set bands [dict create]
  foreach item $items {
    dict lappend bands [expr { int(floor([lindex $item 2] / $band_height)) }] $item
  }
  set groups {}
  foreach band [lsort -integer [dict keys $bands]] {
    set row [lsort -real -index 1 [dict get $bands $band]]
    if { $band % 2 } {
      set row [lreverse $row]
    }
    set group {}
    foreach item $row {
      set trial [concat $group [list $item]]
      if { [llength $trial] <= $::plan_tie_fanout && [tie_span $trial] <= $::plan_tie_span } {
        set group $trial
      } else {
        lappend groups $group
        set group [list $item]
      }
    }
    if { [llength $group] } {
      lappend groups $group
    }
  }
  return $groups
}

set block [ord::get_db_block]
set db [ord::get_db]

# Tied pins by tie master
set ties_before 0
set tied [dict create]
set old_ties {}
# The placement step no longer carries the flow's tie settings, so the plan names the cells.
set tie_ports [dict create]
foreach tie_spec $::plan_tie_cells {
  lassign $tie_spec master_name port
  dict set tie_ports $master_name $port
  dict set tied $master_name {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] != $master_name } {
      continue
    }
    incr ties_before
    set net [[$inst findITerm $port] getNet]
    if { $net == "NULL" || [llength [$net getBTerms]] > 0 || [$inst isDoNotTouch] } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { [$iterm getInst] != $inst } {
        dict lappend tied $master_name [concat [list $iterm] [tie_pin_location $iterm]]
      }
    }
    lappend old_ties [list $inst $net]
  }
}

# Spare gates are held from repair, and a held cell's pins can't be moved, so they are freed while
# the ties are shared.
set held {}
dict for {master_name items} $tied {
  foreach item $items {
    set inst [[lindex $item 0] getInst]
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
}

# Old ties and their nets
foreach pair $old_ties {
  lassign $pair inst net
  foreach iterm [$net getITerms] {
    $iterm disconnect
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# One tie a group, placed at the group's middle
set count 0
set pins 0
set longest 0.0
dict for {master_name items} $tied {
  set master [$db findMaster $master_name]
  set port [dict get $tie_ports $master_name]
  lassign [plan_core] cx0 cy0 cx1 cy1
  foreach group [tie_groups $items] {
    set name "tie_shared_${count}"
    set inst [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sx 0.0
    set sy 0.0
    foreach item $group {
      lassign $item iterm x y
      $iterm connect $net
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
    }
    [$inst findITerm $port] connect $net
    set size [llength $group]
    set x [expr { min(max($sx / $size, $cx0), $cx1 - [plan_um [$master getWidth]]) }]
    set y [expr { min(max($sy / $size, $cy0), $cy1 - [plan_um [$master getHeight]]) }]
    $inst setLocation [plan_dbu $x] [plan_dbu $y]
    $inst setPlacementStatus PLACED
    set longest [expr { max($longest, [tie_span $group]) }]
    incr pins $size
    incr count
  }
}
foreach inst $held {
  $inst setDoNotTouch 1
}
global_connect

puts [format "Tie cells shared: %d before, %d after, %d tied pins, longest group %.1f um" \
  $ties_before $count $pins $longest]
