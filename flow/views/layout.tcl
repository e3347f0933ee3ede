# Netlist, parasitics and abstract of the routed block

source $::env(CFR_FLOW)/plan.tcl

set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)

read_db $::env(VIEWS_SOURCE)/6_final.odb
set block [ord::get_db_block]

# Netlist without fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if { [$mterm getSigType] != "POWER" && [$mterm getSigType] != "GROUND" } {
        incr signals
      }
    }
    if { $signals == 0 } {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $views/cfr_top.v

# Parasitics
# The rules hold one model. Slow and fast take every capacitance 12% above and below it, as the
# sign-off command does on this kit; resistance stays nominal.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/cfr_top_typ.spef

foreach {corner factor} {slow 1.12 fast 0.88} {
  set source [open $views/cfr_top_typ.spef]
  set target [open $views/cfr_top_$corner.spef w]
  set scaled 0
  while { [gets $source line] >= 0 } {
    if { [regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit] } {
      puts $target [format "*C_UNIT %g %s" [expr { $value * $factor }] $unit]
      set scaled 1
      break
    }
    puts $target $line
  }
  fcopy $source $target
  close $source
  close $target
  if { !$scaled } {
    utl::error FLW 920 "No C_UNIT line in the SPEF header."
  }
}

# Abstract
# The chip's process and aging monitor sits in the keep-out, so the abstract leaves that corner open on
# every layer. Its obstructions are taken out of this session's copy before the abstract is written.
lassign [plan_die] dx0 dy0 dx1 dy1
lassign [plan_keepout_box] kx0 ky0 kx1 ky1
set keepout [list [plan_dbu $kx0] [plan_dbu $ky0] [plan_dbu $kx1] [plan_dbu $ky1]]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $keepout } {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if { [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] == $keepout } {
    odb::dbBlockage_destroy $blockage
  }
}
write_abstract_lef -bloat_occupied_layers $work/cfr_top_whole.lef

# Each occupied layer is covered over the die less the keep-out, and the OVERLAP outline tells the
# chip's placer that the corner is free.
set file [open $work/cfr_top_whole.lef]
set lef [read $file]
close $file
if { ![regexp -indices {\n  OBS\n.*?\n  END\n} $lef obs_range] } {
  utl::error FLW 921 "The abstract has no obstruction section."
}
set layers [regexp -all -inline {LAYER (\S+) ;} [string range $lef {*}$obs_range]]
set obs "\n  OBS\n"
append obs "    LAYER OVERLAP ;\n"
append obs [format "      POLYGON %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f %.3f ;\n" \
  $dx0 $dy0 $dx1 $dy0 $dx1 $ky0 $kx0 $ky0 $kx0 $dy1 $dx0 $dy1]
foreach {match layer} $layers {
  if { $layer == "TopMetal2" } {
    utl::error FLW 922 "The abstract obstructs TopMetal2, which belongs to the chip."
  }
  append obs "    LAYER $layer ;\n"
  append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" $dx0 $dy0 $dx1 $ky0]
  append obs [format "      RECT %.3f %.3f %.3f %.3f ;\n" $dx0 $ky0 $kx0 $dy1]
}
append obs "  END\n"
set file [open $views/cfr_top.lef w]
puts -nonewline $file [string replace $lef {*}$obs_range $obs]
close $file
puts [format "Abstract: %.2f x %.2f um, obstructions on %s, keep-out %.2f %.2f %.2f %.2f open" \
  [expr { $dx1 - $dx0 }] [expr { $dy1 - $dy0 }] [join [dict values $layers]] $kx0 $ky0 $kx1 $ky1]
