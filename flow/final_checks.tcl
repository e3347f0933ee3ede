# Clock tree figures on the extracted layout, the SRAMs' clock lead, and the trunk kept off the macros

source [file join [file dirname [info script]] clock_tree.tcl]
source [file join [file dirname [info script]] plan.tcl]

clock_report slow
clock_report fast
clock_limits

# Every SRAM clock pin ahead of the register mean by at least the plan's bound, at the slow corner
set block [ord::get_db_block]
set latencies {}
set leads {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
  set latency [clock_pin_latency $pin core_clk slow]
  if { $latency == "" || [string match *lgcp* [$master getName]] } {
    continue
  }
  if { [$master isBlock] } {
    lappend leads [get_full_name $pin] $latency
  } else {
    lappend latencies $latency
  }
}
set mean [expr { [tcl::mathop::+ {*}$latencies] / [llength $latencies] }]
set short {}
foreach {pin latency} $leads {
  if { $mean - $latency < $::plan_sram_lead } {
    lappend short [format "%s %.3f ns" $pin [expr { $mean - $latency }]]
  }
}
if { [llength $leads] == 0 || $short != {} } {
  error "SRAM clock pins less than $::plan_sram_lead ns ahead of the register mean ([expr { [llength $leads] / 2 }] pins): $short"
}
puts [format "SRAM clock leads: %d pins, each at least %.2f ns ahead of the register mean" [expr { [llength $leads] / 2 }] $::plan_sram_lead]

set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend macros [$inst getBBox]
  }
}
set crossings 0
set shapes [odb::new_dbWireShapeItr]
set shape [odb::new_dbShape]
foreach net [clock_trunk_nets] {
  set wire [$net getWire]
  if { $wire == "NULL" } {
    continue
  }
  $shapes begin $wire
  while { [$shapes next $shape] } {
    if { [$shape isVia] } {
      continue
    }
    foreach box $macros {
      if { [$shape xMax] > [$box xMin] && [$shape xMin] < [$box xMax] && [$shape yMax] > [$box yMin] && [$shape yMin] < [$box yMax] } {
        incr crossings
        puts "Trunk wire of [$net getName] on [[$shape getTechLayer] getName] crosses a macro"
      }
    }
  }
}
puts "Clock trunk wires over macros: $crossings"
