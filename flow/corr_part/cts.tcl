# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again
# with the tree marked built before timing is repaired. SDC_FILE is gone at this stage, hence
# PART_SDC_FILE.
source [file join [file dirname [info script]] chains.tcl]
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
remove_rebuffer_chains
repair_timing_helper -hold
detailed_placement
check_placement -verbose
