# Clock trunks, the spine among them, go on Metal5 and TopMetal1, where the tree was timed. The
# router keeps this range to nets that drive no register.
set_routing_layers -clock Metal5-TopMetal1

source $::env(TOP_FLOW_DIR)/antennas.tcl
