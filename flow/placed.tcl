# Spare cells and shared ties after placement repair

source [file join [file dirname [info script]] spares.tcl]
source [file join [file dirname [info script]] ties.tcl]

# Repair must neither size nor remove a spare gate. The flops stay free, because the tree builder
# stops on a flop that it may not touch, and nothing sizes a flop whose output is open.
set held 0
foreach inst [plan_insts_matching spare_*] {
  if { ![string match *sdfrbpq* [[$inst getMaster] getName]] } {
    $inst setDoNotTouch 1
    incr held
  }
}
puts "Spare gates held from repair: $held"
