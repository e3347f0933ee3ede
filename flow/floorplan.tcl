# After the outline: keep-out and scan flops

source [file join [file dirname [info script]] plan.tcl]

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# Keep-out
# The chip's process and aging monitor takes this corner, so it gets no cells and no metal of ours on any layer.
lassign [plan_keepout_box] kx0 ky0 kx1 ky1
set blockage [odb::dbBlockage_create $block [plan_dbu $kx0] [plan_dbu $ky0] [plan_dbu $kx1] [plan_dbu $ky1]]
foreach layer [$tech getLayers] {
  if { [$layer getType] == "ROUTING" || [$layer getType] == "CUT" } {
    odb::dbObstruction_create $block $layer [plan_dbu $kx0] [plan_dbu $ky0] [plan_dbu $kx1] [plan_dbu $ky1]
  }
}
puts [format "Keep-out %.2f %.2f %.2f %.2f on every layer" $kx0 $ky0 $kx1 $ky1]

source [file join [file dirname [info script]] scan_swap.tcl]
