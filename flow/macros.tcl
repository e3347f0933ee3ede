# Macro rows and pairs, pin-edge bands and register strips

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
lassign [plan_core] cx0 cy0 cx1 cy1
set mid [plan_mid_y]
set half_channel [expr { $::plan_channel / 2.0 }]

proc snap_down_y { y } {
  lassign [plan_core] cx0 cy0
  return [expr { $cy0 + floor(($y - $cy0) / $::plan_row_y + 1e-9) * $::plan_row_y }]
}

proc snap_up_y { y } {
  lassign [plan_core] cx0 cy0
  return [expr { $cy0 + ceil(($y - $cy0) / $::plan_row_y - 1e-9) * $::plan_row_y }]
}

proc snap_up_x { x } {
  lassign [plan_core] cx0
  return [expr { $cx0 + ceil(($x - $cx0) / $::plan_site_x - 1e-9) * $::plan_site_x }]
}

proc place_fixed { name x y orient } {
  place_macro -macro_name [[plan_macro $name] getName] -location [list $x $y] -orientation $orient -exact
  [plan_macro $name] setPlacementStatus FIRM
  lassign [plan_master_size [plan_macro $name]] w h
  puts [format "  %-11s %-2s at %8.2f %8.2f, %7.2f x %6.2f" $name $orient $x $y $w $h]
}

proc row_height { names } {
  set height 0.0
  foreach name $names {
    lassign [plan_master_size [plan_macro $name]] w h
    set height [expr { max($height, $h) }]
  }
  return $height
}

puts "Macro placement"

# North row, pins facing south along one line
set north_pin_y [snap_down_y [expr { $cy1 - [row_height $::plan_north_row] }]]
set x $cx0
foreach name $::plan_north_row {
  place_fixed $name $x $north_pin_y R0
  lassign [plan_master_size [plan_macro $name]] w h
  set x [snap_up_x [expr { $x + $w + $::plan_macro_gap }]]
}
set north_x1 [expr { $x - $::plan_macro_gap }]

# South row, mirrored so the pins face north
# The single-port macro is shorter, so its pin edge lands within one row of the banks' line.
set south_pin_y [expr { $cy0 + [row_height $::plan_south_row] }]
set x $cx0
foreach name $::plan_south_row {
  lassign [plan_master_size [plan_macro $name]] w h
  place_fixed $name $x [plan_snap_y [expr { $south_pin_y - $h }]] MX
  set x [snap_up_x [expr { $x + $w + $::plan_macro_gap }]]
}
set south_x1 [expr { $x - $::plan_macro_gap }]

# West pair across the framer channel
lassign [plan_master_size [plan_macro u_tone]] w h
place_fixed u_tone $cx0 [snap_down_y [expr { $mid - $half_channel - $h }]] MX
place_fixed u_twiddle2 $cx0 [snap_up_y [expr { $mid + $half_channel }]] R0

# East pair across the modulator channel, flush with the east edge
# The single 1024x64 of cfr1k stands where the pair's lower macro stood, pins facing north at the
# channel's south side, so the channel above it keeps the capture registers, the output stage and
# the modulator pins, and the room of the upper macro takes logic.
# CFR_POLAR_EAST_GAP moves the pair in from the core's east edge (config.mk).
set polar [plan_polar_macros]
lassign [plan_master_size [plan_macro [lindex $polar 0]]] w h
set east_gap [expr { [info exists ::env(CFR_POLAR_EAST_GAP)] ? $::env(CFR_POLAR_EAST_GAP) : 0.0 }]
set east_x [expr { $cx0 + floor(($cx1 - $east_gap - $w - $cx0) / $::plan_site_x) * $::plan_site_x }]
place_fixed [lindex $polar 0] $east_x [snap_down_y [expr { $mid - $half_channel - $h }]] MX
if { [llength $polar] == 2 } {
  place_fixed u_polar1 $east_x [snap_up_y [expr { $mid + $half_channel }]] R0
}

# Modulator output registers
# On cfr the phase-step logic pulled some of them below the lower polar macro, and their nets then ran
# up the strip between that macro and the east edge to the pins in the channel. With CFR_OUTPUT_BOX
# they keep to a box by their pins during global placement, and the logic behind them follows; the
# box is released afterwards (global_placed.tcl). A box over the whole channel kept every other cell
# out of it.
if { [llength $polar] == 2 && [info exists ::env(CFR_OUTPUT_BOX)] && $::env(CFR_OUTPUT_BOX) } {
  set box [list [expr { $cx1 - 60.0 }] [expr { $mid - 50.0 }] $cx1 [expr { $mid + 50.0 }]]
  set region [odb::dbRegion_create $block u_output_pins]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}[lmap value $box { plan_dbu $value }]
  set group [odb::dbGroup_create $region u_output_pins]
  set members [plan_insts_matching "u_output.mod_*"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "  region u_output    %8.2f %8.2f %8.2f %8.2f, %d cells" {*}$box [llength $members]]
}

# Pin-edge bands
# Each row's pin registers get an exclusive strip next to the halo, and a soft blockage keeps general
# logic out of the rest of the first 100 um, so the butterfly sits clear of the pin access.
proc register_strip { name x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block "${name}_pins"]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]
  set group [odb::dbGroup_create $region "${name}_pins"]
  set members [plan_insts_matching "${name}.*"]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "  strip %-11s %8.2f %8.2f %8.2f %8.2f, %d cells" $name $x0 $y0 $x1 $y1 [llength $members]]
}

proc soft_band { x0 y0 x1 y1 } {
  set blockage [odb::dbBlockage_create [ord::get_db_block] [plan_dbu $x0] [plan_dbu $y0] [plan_dbu $x1] [plan_dbu $y1]]
  $blockage setSoft
  puts [format "  soft blockage %8.2f %8.2f %8.2f %8.2f" $x0 $y0 $x1 $y1]
}

set strip_near [expr { $::plan_halo_y }]
set strip_far [expr { $::plan_halo_y + $::plan_register_band }]
foreach name $::plan_north_row {
  lassign [plan_box_um [[plan_macro $name] getBBox]] mx0 my0 mx1 my1
  register_strip $name $mx0 [expr { $my0 - $strip_far }] $mx1 [expr { $my0 - $strip_near }]
}
foreach name $::plan_south_row {
  lassign [plan_box_um [[plan_macro $name] getBBox]] mx0 my0 mx1 my1
  register_strip $name $mx0 [expr { $my1 + $strip_near }] $mx1 [expr { $my1 + $strip_far }]
}
soft_band $cx0 [expr { $north_pin_y - $::plan_pin_band }] $north_x1 [expr { $north_pin_y - $strip_far }]
soft_band $cx0 [expr { $south_pin_y + $strip_far }] $south_x1 [expr { $south_pin_y + $::plan_pin_band }]

# Register port
# The reg_clk side of the port stays in the south-east corner by its pins, east of the south row,
# in a strip along the south edge as tall as its cells need at the plan's utilization.
set members [plan_insts_matching "u_reg_port.*"]
set member_area 0.0
foreach inst $members {
  lassign [plan_master_size $inst] w h
  set member_area [expr { $member_area + $w * $h }]
}
set corner_x0 [expr { $south_x1 + $::plan_halo_x }]
set corner_height [expr { $member_area / $::plan_utilization / ($cx1 - $corner_x0) }]
set corner_y1 [snap_up_y [expr { $cy0 + $corner_height }]]
set region [odb::dbRegion_create $block u_reg_port_corner]
$region setRegionType INCLUSIVE
set corner [list $corner_x0 $cy0 $cx1 $corner_y1]
odb::dbBox_create $region {*}[lmap value $corner { plan_dbu $value }]
set group [odb::dbGroup_create $region u_reg_port_corner]
foreach inst $members {
  $group addInst $inst
}
puts [format "  region u_reg_port  %8.2f %8.2f %8.2f %8.2f, %d cells, %.0f um2" {*}$corner [llength $members] $member_area]

# Below the single polar macro
# Logic placed under the 1024x64 reaches the rest of the block only round the macro's west end, and on
# cfr1k's first layouts global routing ended a track over at that corner, in the halo where no cell
# stands. A soft blockage keeps general logic out of the band between the south row's pin band and
# the macro. The room east of the south row stays open: blocked too, it pushed the register port's
# input logic away and left the placed design 0.87 ns short on a test_mode path into the port. On the
# pair's dies the same band pushed so much logic away that global routing ended over 100 edges over.
if { [llength $polar] == 1 } {
  lassign [plan_box_um [[plan_macro u_polar] getBBox]] px0 py0 px1 py1
  set south_band_y [expr { $south_pin_y + $::plan_pin_band }]
  soft_band [expr { $px0 - $::plan_halo_x }] $south_band_y $cx1 [expr { $py0 - $::plan_halo_y }]
}

# Clipper lanes
# With two lanes, each lane's cells keep to a region of their own, side by side between the centre
# and the polar pair, so that each lane's clock gate drives a compact group of leaves. Lane 0, which
# also runs the polar pass, sits next to the polar pair. Synthesis leaves the combinational cells
# without their unit's name, so a lane takes every such cell in the fan-in of its own registers that
# no other register or macro reaches. The placer keeps other cells out of a region, and a lane's logic
# left outside would be pulled away from its registers.
proc lane_sequential { inst } {
  set master [$inst getMaster]
  return [expr { [$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]] }]
}

proc lane_fanin { start_insts } {
  set seen [dict create]
  set stack {}
  foreach inst $start_insts {
    lappend stack $inst
  }
  while { [llength $stack] > 0 } {
    set inst [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$inst getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set net [$iterm getNet]
      if { $net == "NULL" || [$net getSigType] != "SIGNAL" } {
        continue
      }
      foreach driver [$net getITerms] {
        if { ![$driver isOutputSignal] } {
          continue
        }
        set source [$driver getInst]
        if { [lane_sequential $source] || [dict exists $seen [$source getName]] } {
          continue
        }
        dict set seen [$source getName] $source
        lappend stack $source
      }
    }
  }
  return $seen
}

set lane_registers [dict create]
set other_registers {}
foreach inst [$block getInsts] {
  if { ![lane_sequential $inst] } {
    continue
  }
  if { [regexp {^u_clipper\.lanes\\?\[(\d+)\\?\]\.} [$inst getName] -> lane] } {
    dict lappend lane_registers $lane $inst
  } else {
    lappend other_registers $inst
  }
}
if { [dict size $lane_registers] > 1 && $::plan_lane_utilization > 0 } {
  set other_cone [lane_fanin $other_registers]
  set lane_y0 [snap_up_y [expr { $south_pin_y + $::plan_pin_band }]]
  set lane_y1 [snap_down_y [expr { $north_pin_y - $::plan_pin_band }]]
  # Half a channel stays free west of the polar pair, where the modulator channel's wires and the
  # polar stores' pins meet; with the lane against the macros' halo, 130 tracks too few were left there.
  set lane_x1 [expr { $east_x - $::plan_halo_x - $half_channel }]
  foreach lane [lsort -integer [dict keys $lane_registers]] {
    set members [dict get $lane_registers $lane]
    dict for {name inst} [lane_fanin $members] {
      if { ![dict exists $other_cone $name] } {
        lappend members $inst
      }
    }
    set member_area 0.0
    foreach inst $members {
      lassign [plan_master_size $inst] w h
      set member_area [expr { $member_area + $w * $h }]
    }
    set width [expr { $member_area / $::plan_lane_utilization / ($lane_y1 - $lane_y0) }]
    set lane_x0 [expr { $cx0 + floor(($lane_x1 - $width - $cx0) / $::plan_site_x) * $::plan_site_x }]
    set region [odb::dbRegion_create $block "u_clipper_lane$lane"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [plan_dbu $lane_x0] [plan_dbu $lane_y0] [plan_dbu $lane_x1] [plan_dbu $lane_y1]
    set group [odb::dbGroup_create $region "u_clipper_lane$lane"]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "  region lane %d     %8.2f %8.2f %8.2f %8.2f, %d cells (%d registers), %.0f um2" \
      $lane $lane_x0 $lane_y0 $lane_x1 $lane_y1 [llength $members] [llength [dict get $lane_registers $lane]] $member_area]
    set lane_x1 $lane_x0
  }
}
