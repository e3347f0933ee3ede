# Memory clocks ahead of the registers

source [file join $::env(CFR_ROOT) tools layout.tcl]
source [file join [file dirname [info script]] plan.tcl]
source [file join [file dirname [info script]] clock_bays.tcl]

# The bank reads bind setup, so every SRAM clock pin is built 0.3 ns ahead of the register mean.
layout_tree_options 0.3 $::plan_tree_skew
