# Plain flops to muxed-D scan flops

source [file join [file dirname [info script]] plan.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if { $scan_enable == "NULL" } {
  utl::error FLW 903 "The netlist has no scan_en net."
}

# The swap runs on the database before the power grid, since the pin lists differ.
set swapped 0
set skipped {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if { ![dict exists $::plan_scan_twin $master_name] } {
    continue
  }
  set name [$inst getName]
  if { [plan_is_sync_first_stage $name] } {
    lappend skipped $name
    continue
  }
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set twin [$db findMaster [dict get $::plan_scan_twin $master_name]]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}

puts "Scan swap: $swapped flops now muxed-D, [llength $skipped] synchronizer first stages left plain"
foreach name $skipped {
  puts "  plain: $name"
}

# Test enables of the clock gates that synthesis added
# Synthesis ties their test enable low. Like the RTL's own gates, each opens in scan shift, so that
# the chains shift through every register behind it.
set tied 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] != "sg13g2_slgcp_1" } {
    continue
  }
  set enable [$inst findITerm SCE]
  set net [$enable getNet]
  if { $net != "NULL" && [$net getName] == "scan_en" } {
    continue
  }
  if { $net != "NULL" } {
    $enable disconnect
  }
  $enable connect $scan_enable
  incr tied
}
puts "Scan enable: $tied clock gates from synthesis now open in scan shift"

# A new flop is a new instance, so an exception that names a register's pins (the polar read's
# multicycle on cfr1k) loses them, and the floorplan's constraints would leave it out. The
# constraints are read again onto the swapped netlist.
read_sdc $::env(CFR_SDC)
