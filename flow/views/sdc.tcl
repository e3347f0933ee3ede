# Constraints of one mode for the chip integrator, as plain SDC

foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(VIEWS_DIR)/cfr_top.v
link_design cfr_top

# Before the tree the port budgets count from the ideal clock edge, which stands for the mean arrival
# at the registers. The derates are the block's own, and the chip applies its own instead.
set ::sdc_mode $::env(VIEW_MODE)
read_sdc $::env(CFR_ROOT)/constraints/cfr.sdc
unset_timing_derate

write_sdc -no_timestamp -digits 4 $::env(VIEWS_DIR)/cfr_top_$::env(VIEW_MODE).sdc
