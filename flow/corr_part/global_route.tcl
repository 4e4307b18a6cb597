# Repairs after global routing, with the bus registers kept (keep.tcl)
# The flow's global route step calls its design and timing repairs itself, repairing setup and
# hold in one call, so the two helpers are wrapped here: the bus registers are held through
# design repair and setup repair, and released for hold repair, whose delay cells go at their D
# pins. The wrapped helpers are the flow's own (util.tcl).
source [file join [file dirname [file dirname [info script]]] common keep.tcl]
if {[info commands ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_design_helper {} {
  keep_cells bus_cell 1
  ::orfs_repair_design_helper
  keep_cells bus_cell 0
}
proc ::repair_timing_helper {args} {
  repair_timing_keeping bus_cell ::orfs_repair_timing_helper {*}$args
}
