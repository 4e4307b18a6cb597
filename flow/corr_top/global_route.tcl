# The router takes the spine to Metal2 or Metal4 with the rest of the tree, where its 3.9 mm read
# 2 ns late at P3. Its guides are moved to TopMetal1 below, and until then its parasitics are
# estimated on that layer, so timing is repaired here rather than by the flow's own step.
proc estimate_parasitics_with_spine {} {
  estimate_parasitics -global_routing
  set_wire_rc -clock -layers {Metal5 TopMetal1}
  est::estimate_parasitic_net [sta::find_net clock_spine]
  sta::delays_invalid
}

estimate_parasitics_with_spine
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics_with_spine
repair_timing_helper -setup
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

repair_antennas -iterations $::env(MAX_REPAIR_ANTENNAS_ITER_GRT)
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log

source $::env(TOP_FLOW_DIR)/spine_guides.tcl

estimate_parasitics_with_spine
report_worst_slack -max
report_worst_slack -min
report_tns
