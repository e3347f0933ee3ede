# Slew on the extracted routes
# The router repairs the nets that its own extraction puts over the slew limit, each 10% under it, and
# routes them again; hold and setup are left as they are. On cfr1k a buf_1 that the earlier repairs
# had left to drive 661 um read 0.825 ns here and 0.93 ns at sign-off, against 0.8 ns. Nets that this
# extraction puts under the limit and sign-off's parasitics near it are buffered by the clock balance.
source [file join $::env(CFR_ROOT) tools layout.tcl]
layout_repair_routes 10

# The routed clock tree evened out, and slew mended, on sign-off's parasitics (clock_balance.tcl)
source [file join [file dirname [info script]] clock_balance.tcl]
clock_balance $::env(CFR_SPREAD_CORE_AIM) $::env(CFR_SPREAD_LANE_AIM) $::env(CFR_BALANCE_ROUNDS)
