# Metal2 is where the cells' pins are reached, so it is derated most
set_global_routing_layer_adjustment Metal2 0.65
# Metal3 and Metal5 carry the strip's horizontal wires across the code SRAMs' west ends to their
# pins, where global routing overflowed by 51 to 83 (Metal5 and Metal3) once rows stopped 5 um
# from the SRAMs; they are derated less than the stock settings of the closing notes.
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4-Metal5 0.05
# A 7.2 um gcell holds 2.2 TopMetal1 tracks at their pitch of 3.28, and any derating rounds that
# down to one, which halved what can cross the code SRAMs, where no other layer is free.
set_global_routing_layer_adjustment TopMetal1 0.0
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
