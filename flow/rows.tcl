# Rows: cut around the macros, the keep-out and behind the macro rows

source [file join [file dirname [info script]] plan.tcl]

cut_rows -halo_width_x $::plan_halo_x -halo_width_y $::plan_halo_y

proc cut_rows_in_box { x0 y0 x1 y1 } {
  set block [ord::get_db_block]
  set bx0 [plan_dbu $x0]
  set by0 [plan_dbu $y0]
  set bx1 [plan_dbu $x1]
  set by1 [plan_dbu $y1]
  set removed 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMax] <= $by0 || [$box yMin] >= $by1 || [$box xMax] <= $bx0 || [$box xMin] >= $bx1 } {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    lassign [$row getOrigin] rx ry
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    incr removed

    set left_count [expr { max(0, ($bx0 - $rx) / $site_width) }]
    if { $left_count > 0 } {
      odb::dbRow_create $block "${name}_w" $site $rx $ry $orient $direction $left_count $spacing
    }
    set right_x [expr { $rx + int(ceil(double($bx1 - $rx) / $site_width)) * $site_width }]
    set right_count [expr { $count - ($right_x - $rx) / $site_width }]
    if { $right_count > 0 } {
      odb::dbRow_create $block "${name}_e" $site $right_x $ry $orient $direction $right_count $spacing
    }
  }
  return $removed
}

proc row_box { names } {
  set x0 1e9
  set y0 1e9
  set x1 -1e9
  set y1 -1e9
  foreach name $names {
    lassign [plan_box_um [[plan_macro $name] getBBox]] mx0 my0 mx1 my1
    set x0 [expr { min($x0, $mx0) }]
    set y0 [expr { min($y0, $my0) }]
    set x1 [expr { max($x1, $mx1) }]
    set y1 [expr { max($y1, $my1) }]
  }
  return [list $x0 $y0 $x1 $y1]
}

lassign [plan_core] cx0 cy0 cx1 cy1

# Keep-out
set count [cut_rows_in_box {*}[plan_keepout_box]]
puts "Rows cut at the keep-out: $count"

# Behind each macro row, where short pockets would hold stray cells
lassign [row_box $::plan_north_row] nx0 ny0 nx1 ny1
set count [cut_rows_in_box $cx0 $ny0 [expr { $nx1 + $::plan_halo_x }] $cy1]
lassign [row_box $::plan_south_row] sx0 sy0 sx1 sy1
incr count [cut_rows_in_box $cx0 $cy0 [expr { $sx1 + $::plan_halo_x }] $sy1]
puts "Rows cut behind the macro rows: $count"
