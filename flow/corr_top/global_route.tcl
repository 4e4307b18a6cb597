source $::env(TOP_FLOW_DIR)/congestion.tcl
source $::env(TOP_FLOW_DIR)/topmetal1_columns.tcl
add_topmetal1_keepouts
source $::env(TOP_FLOW_DIR)/sram_metal4.tcl
add_sram_metal4_keepouts
source $::env(TOP_FLOW_DIR)/antennas.tcl
