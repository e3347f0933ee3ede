# Global routing room by layer

source [file join [file dirname [info script]] plan.tcl]

# Metal2 carries most pin access, so it gets the largest reserve; the placer saw a flat 0.3.
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 $::plan_upper_reserve
