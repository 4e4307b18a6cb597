source $::env(TOP_FLOW_DIR)/clock_tree.tcl
source [file dirname $::env(TOP_FLOW_DIR)]/common/chains.tcl

# Port budgets count from the mean clock arrival once the tree exists, so the constraints are
# read again before timing is repaired. SDC_FILE is unset at this stage, hence TOP_SDC_FILE.
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
estimate_parasitics -placement

repair_design_helper
repair_timing_helper -setup
remove_rebuffer_chains
repair_timing_helper -hold
detailed_placement
check_placement -verbose
