# Clock trunk rules and timing repair behind the tree

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join $::env(CFR_ROOT) tools layout.tcl]

# Port buffers
# The scan chains are stitched after the ports got their buffers, so a chain whose first flop sits
# by its port starts straight at the port. Every data input that meets logic gets its buffer here.
set block [ord::get_db_block]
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

# Port budgets count from the mean clock arrival at the registers, which the constraints work
# out only once the tree stands, so they are read again before the repair.
set ::clock_tree_built 1
read_sdc $::env(CFR_SDC)
estimate_parasitics -placement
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
