# Setup is repaired once before legalization: the buffer trees that placement builds under the
# fanout limit of 8 left the lag select 0.7 ns short on the first runs, until the clock tree.
source [file join [file dirname [file dirname [info script]]] common chains.tcl]
estimate_parasitics -placement
repair_timing_helper -setup
remove_rebuffer_chains

# repair buffers come without supply connections
global_connect
