# ECO hook of the top's first repair round (ECO_EDITS_TCL), sourced before its repairs: the grid's
# doubled TopVia1 arrays go (pdn_vias.tcl), the rows beside the code SRAMs are trimmed
# (sram_sides.tcl) and the FIFO's wide gated leaves are split (fifo_leaves.tcl). The second round
# repairs from the first round's extracted layout.
source $::env(TOP_FLOW_DIR)/pdn_vias.tcl
remove_doubled_topvia1
source $::env(TOP_FLOW_DIR)/sram_sides.tcl
trim_rows_beside_code_srams $::env(TOP_SRAM_SIDE_GAP) $::env(TOP_SRAM_SIDE_BAND)
source $::env(TOP_FLOW_DIR)/fifo_leaves.tcl
split_fifo_leaves $::env(TOP_LEAF_SPAN) $::env(TOP_LEAF_PART)
