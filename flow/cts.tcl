# Clock trunk rules and timing repair behind the tree

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join $::env(CFR_ROOT) tools layout.tcl]

# Clock ports within the fan-out limit
# The tree builder can hang every top buffer of a small tree straight on the port. Those are split
# by place under one more level of buffers, which every sink of the port passes alike.
proc clock_port_fanout { port } {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  if { [llength $loads] <= 8 } {
    return
  }
  set master [[ord::get_db] findMaster sg13g2_buf_8]
  set count 0
  foreach group [clock_groups $loads 8] {
    set buffer [odb::dbInst_create $block $master "clkbuf_port_${port}_$count"]
    set branch [odb::dbNet_create $block "clknet_port_${port}_$count"]
    set sx 0
    set sy 0
    foreach iterm $group {
      lassign [[$iterm getInst] getLocation] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      $iterm disconnect
      $iterm connect $branch
    }
    $buffer setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    incr count
  }
  puts "Clock port $port: [llength $loads] loads under $count buffers"
}

# Groups of at most size pins, halved across the longer side of their spread
proc clock_groups { pins size } {
  if { [llength $pins] <= $size } {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$pin getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) > ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1 }]
  set keyed {}
  foreach pin $pins {
    lappend keyed [list [lindex [[$pin getInst] getLocation] $axis] $pin]
  }
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set half [expr { int(ceil(ceil(double([llength $sorted]) / $size) / 2.0)) * $size }]
  return [concat [clock_groups [lrange $sorted 0 [expr { $half - 1 }]] $size] \
    [clock_groups [lrange $sorted $half end] $size]]
}

foreach port {core_clk reg_clk} {
  clock_port_fanout $port
}
global_connect

# Clock roots by their pins
# The tree builder can leave the first cell of a tree some rows away from its port, and the port's
# wire then runs along the die edge between the other pins, where the trunk's spacing can't be kept.
# It also picked a small buffer for the root of core_clk, whose first level spans half the die from
# the west edge: its slew reached 0.41 ns at the slow corner after routing, over the clock limit of
# 0.4 ns, and every register's clock came later by it. Each root becomes the largest buffer.
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach port {core_clk reg_clk} {
  set bterm [$block findBTerm $port]
  lassign [$bterm getFirstPinLocation] found pin_x pin_y
  foreach iterm [[$bterm getNet] getITerms] {
    set root [$iterm getInst]
    if { [string match sg13g2_buf_* [[$root getMaster] getName]] } {
      $root swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    }
    set master [$root getMaster]
    set x [expr { min(max($pin_x, [$core xMin]), [$core xMax] - [$master getWidth]) }]
    set y [expr { min(max($pin_y - [$master getHeight] / 2, [$core yMin]), [$core yMax] - [$master getHeight]) }]
    $root setLocation $x $y
    puts [format "Root of %s placed by its pin: %s" $port [$root getName]]
  }
}

# Long trunk levels
# The tree builder sized some long trunk levels small: on the two-lane die a buf_2 drove 700 um to
# the next level, and its slew after routing was 0.58 ns against the clock limit of 0.4 ns. Every
# trunk buffer whose net spans more than 200 um becomes the largest.
set upsized 0
foreach net [clock_trunk_nets] {
  set xs {}
  set ys {}
  set driver "NULL"
  foreach iterm [$net getITerms] {
    lassign [plan_inst_center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
    if { [$iterm isOutputSignal] } {
      set driver [$iterm getInst]
    }
  }
  if { $driver == "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]] } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span > 200.0 && [[$driver getMaster] getName] != "sg13g2_buf_16" } {
    $driver swapMaster [[ord::get_db] findMaster sg13g2_buf_16]
    incr upsized
  }
}
puts "Trunk buffers upsized for their span: $upsized"

# Port buffers
# The scan chains are stitched after the ports got their buffers, so a chain whose first flop sits
# by its port starts straight at the port. Every data input that meets logic gets its buffer here.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { [$bterm getIoType] != "INPUT" || [$net getSigType] != "SIGNAL" || [lsearch {core_clk reg_clk} [$bterm getName]] >= 0 } {
    continue
  }
  set unbuffered 0
  foreach iterm [$net getITerms] {
    set cell [lindex [get_lib_cells [[[$iterm getInst] getMaster] getName]] 0]
    if { ![get_property $cell is_buffer] && ![get_property $cell is_inverter] } {
      set unbuffered 1
    }
  }
  if { $unbuffered } {
    insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_2 -buffer_name port_buffer
    foreach iterm [$net getITerms] {
      [$iterm getInst] setDoNotTouch 1
    }
    puts "Port buffer on [$bterm getName]"
  }
}

# Scan enable of the register port
# The register port's scan flops sit in the south-east corner beside the scan_en pin, but the scan_en
# tree reaches them from the middle of the die. The flow times the test inputs against core_clk, and
# that way misses the bound on paths into reg_clk, so these flops get a short branch of their own.
set scan_enable [[$block findBTerm scan_en] getNet]
set pins {}
foreach {net sinks} [clock_network reg_clk] {
  foreach iterm [$net getITerms] {
    set enable [[$iterm getInst] findITerm SCE]
    if { [$iterm isInputSignal] && $enable != "NULL" } {
      lappend pins $enable
    }
  }
}
set count [llength $pins]
set level 0
set buffers 0
while { [llength $pins] > 8 } {
  set master [[ord::get_db] findMaster [expr { $level == 0 ? "sg13g2_buf_2" : "sg13g2_buf_4" }]]
  set inputs {}
  foreach group [clock_groups $pins 8] {
    # Buffer and net take different names, since a netlist reader refuses a cell named like a wire.
    set buffer [odb::dbInst_create $block $master "scan_en_reg_port_buffer_${level}_$buffers"]
    set branch [odb::dbNet_create $block "scan_en_reg_port_${level}_$buffers"]
    set sx 0
    set sy 0
    foreach pin $group {
      lassign [[$pin getInst] getLocation] x y
      set sx [expr { $sx + $x }]
      set sy [expr { $sy + $y }]
      $pin disconnect
      $pin connect $branch
    }
    $buffer setLocation [expr { $sx / [llength $group] }] [expr { $sy / [llength $group] }]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm X] connect $branch
    lappend inputs [$buffer findITerm A]
    incr buffers
  }
  set pins $inputs
  incr level
}
foreach pin $pins {
  $pin connect $scan_enable
}
puts "Scan enable branch for the register port: $count flops under $buffers buffers in $level levels"

# Clock wires around the macros
# The trunk may not cross a macro, so a clock net whose driver and load lie on opposite sides of one
# is routed around it, and on the east pair, flush with the core's edge, that wire ran 1.9 mm and
# broke the clock slew limit. Such a load, where it is a cell of the tree, gets a repeater at the
# middle of the macro's open side. Registers across a macro are rare and their wires short.
lassign [plan_core] cx0 cy0 cx1 cy1
set macro_boxes [plan_macro_boxes]
set repeaters 0
foreach port {core_clk reg_clk} {
  foreach {net sinks} [clock_network $port] {
    set driver {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [plan_inst_center [$iterm getInst]]
      }
    }
    if { $driver == {} } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || ![clock_tree_cell [$iterm getInst]] } {
        continue
      }
      set load [plan_inst_center [$iterm getInst]]
      foreach box $macro_boxes {
        if { ![plan_macro_in_way $driver $load $box] } {
          continue
        }
        # The open side is the one away from the core's edge, nearer to both ends
        lassign $box x0 y0 x1 y1
        lassign $driver dx dy
        lassign $load lx ly
        if { ($dy > $y1 && $ly < $y0) || ($ly > $y1 && $dy < $y0) } {
          set west [expr { $x0 - $cx0 > 20.0 ? abs($dx - $x0) + abs($lx - $x0) : 1e9 }]
          set east [expr { $cx1 - $x1 > 20.0 ? abs($dx - $x1) + abs($lx - $x1) : 1e9 }]
          set place [list [expr { $west <= $east ? $x0 - 10.0 : $x1 + 10.0 }] [expr { ($y0 + $y1) / 2.0 }]]
        } else {
          set south [expr { $y0 - $cy0 > 20.0 ? abs($dy - $y0) + abs($ly - $y0) : 1e9 }]
          set north [expr { $cy1 - $y1 > 20.0 ? abs($dy - $y1) + abs($ly - $y1) : 1e9 }]
          set place [list [expr { ($x0 + $x1) / 2.0 }] [expr { $south <= $north ? $y0 - 10.0 : $y1 + 10.0 }]]
        }
        insert_buffer -buffer_cell sg13g2_buf_16 -load_pins [list [$iterm getName]] -location $place \
          -buffer_name clkbuf_detour -net_name clknet_detour
        puts [format "Clock repeater beside a macro for %s at %.1f %.1f" [$iterm getName] {*}$place]
        incr repeaters
        break
      }
    }
  }
}
puts "Clock repeaters beside macros: $repeaters"

# Port budgets count from the mean clock arrival at the registers, which the constraints work
# out only once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
estimate_parasitics -placement
if { $::plan_tree_even != "none" } {
  # Register clock pins at most 0.2 ns at the slow corner keep them under sign-off's 0.15 ns at the
  # typical one; the rounds without this bound left 16 pins at 0.159 ns.
  layout_even_tree $::plan_tree_even_skew 0.2 $::plan_tree_even 4
  clock_report
}
if { $::plan_pad_half > 0 } {
  source [file join [file dirname [info script]] clock_pad.tcl]
  foreach round {1 2 3} {
    if { [clock_pad $::plan_pad_half sg13g2_buf_2] == 0 } {
      break
    }
    estimate_parasitics -placement
  }
  clock_report
}
repair_timing_helper
detailed_placement

# Trunk on Metal4 and Metal5 at double width and spacing
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
set trunk [clock_trunk_nets]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
layout_net_layers $trunk Metal4-Metal5
puts "Clock trunk: [llength $trunk] nets on Metal4 and Metal5 at double width and spacing"

estimate_parasitics -placement
clock_report
clock_limits
