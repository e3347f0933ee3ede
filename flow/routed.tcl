# Slew on the extracted routes
# Sign-off extracts the slow corner at 1.12 times the nominal wire values, so a net that the routes
# leave over 90% of the slew limit is repaired and routed again. On cfr1k a buf_1 that the earlier
# repairs had left to drive 661 um read 0.825 ns here and 0.93 ns at sign-off, against 0.8 ns. Hold
# and setup are left as they are.
source [file join $::env(CFR_ROOT) tools layout.tcl]
layout_repair_routes 10

# The routed clock tree evened out on sign-off's parasitics (clock_balance.tcl)
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance $::env(CFR_SPREAD_CORE_AIM) $::env(CFR_SPREAD_LANE_AIM) $::env(CFR_BALANCE_ROUNDS)
