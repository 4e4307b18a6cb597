source $::env(TOP_FLOW_DIR)/congestion.tcl

# ECO hook: TopMetal1 is kept off along the grid's stripes while the global router runs, as in
# the route stage (topmetal1_columns.tcl), but not closed above the code SRAMs' middle: the ECO's
# nets, few and timed on estimates, cross there rather than round the SRAMs.
source $::env(TOP_FLOW_DIR)/topmetal1_columns.tcl
add_topmetal1_keepouts 0
