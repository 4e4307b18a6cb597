# The partition's repairs, with the bus registers kept at their masters (keep.tcl)
# The flow's steps and the partition's hooks call the flow's two repair helpers (util.tcl), and
# the global route step and chains.tcl repair setup and hold in one call, so the helpers are
# wrapped once a session, from the first hook that sizes cells (pre_resize.tcl, cts.tcl, and
# before global routing): design repair runs without the larger drives of the bus registers'
# masters, setup repair with the registers held dont-touch, and hold repair with them free.
source [file join [file dirname [file dirname [info script]]] common keep.tcl]
if {[info commands ::orfs_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::orfs_repair_design_helper
  rename ::repair_timing_helper ::orfs_repair_timing_helper
}
proc ::repair_design_helper {} {
  keep_sizes bus_cell 1
  ::orfs_repair_design_helper
  keep_sizes bus_cell 0
}
proc ::repair_timing_helper {args} {
  repair_timing_keeping bus_cell ::orfs_repair_timing_helper {*}$args
}
