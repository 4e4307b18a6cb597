# Metal2 is where the cells' pins are reached, so it is derated most
set_global_routing_layer_adjustment Metal2 0.65
set_global_routing_layer_adjustment Metal3 0.5
set_global_routing_layer_adjustment Metal4-Metal5 0.15
# A 7.2 um gcell holds 2.2 TopMetal1 tracks at their pitch of 3.28, and any derating rounds that
# down to one, which halved what can cross the code SRAMs, where no other layer is free.
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
