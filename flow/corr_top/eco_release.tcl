# After the top's ECO: the Metal4 obstructions over the code SRAMs served global and detailed
# routing (sram_metal4.tcl), and the layout is written without them.
read_db $::env(RESULTS_DIR)/6_1_fill.odb
source $::env(TOP_FLOW_DIR)/sram_metal4.tcl
remove_sram_metal4_keepouts
write_db $::env(RESULTS_DIR)/6_1_fill.odb
