# Landing gate on the placed design: constraints that match, endpoints constrained, macros legal, supplies joined
# Run: openroad -exit -no_init scripts/check_placed.tcl with CHECK_DEF set to the placed DEF

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set macros {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist}

read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $sram/lef/$macro.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_def $::env(CHECK_DEF)

# Constraints in each mode
foreach mode {func shift} {
    puts "CHECK mode $mode"
    set ::sdc_mode $mode
    read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/cfr.sdc"}]
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}

# Macros placed and fixed inside the core
set block [ord::get_db_block]
set core [$block getCoreArea]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
    puts "CHECK macro [$inst getName] [$inst getPlacementStatus] [$inst getOrient] inside=$inside"
}

# Cell legality
check_placement -verbose

# Supplies
check_power_grid -net VDD
check_power_grid -net VSS
puts "CHECK done"
