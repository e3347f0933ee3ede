# Parasitics of a routed DEF as sign-off extracts them: OpenRCX with the kit's rules, each cut at the
# technology LEF's resistance
#
#   CFR_RCX_DEF=LAYOUT.def CFR_RCX_SPEF=OUT.spef openroad -no_init -no_splash -exit flow/rcx_spef.tcl
#
# The flow's own extraction reads clock wires differently: on release 2.1's layout it put the core
# clock spread at 0.270 ns where sign-off's parasitics gave 0.330 ns, so the clock balance judges
# the tree on this file.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(CFR_RCX_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(CFR_RCX_SPEF)
