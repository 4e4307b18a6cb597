remove_topmetal1_keepouts
source $::env(TOP_FLOW_DIR)/spine_guides.tcl
