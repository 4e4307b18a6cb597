# ECO hook: the keep-outs of eco_before_grt.tcl go again before detailed routing.
remove_topmetal1_keepouts
