source $::env(TOP_FLOW_DIR)/congestion.tcl
# The timing repair reroutes the nets that it changes on global routes of its own, with the
# router's setting of congestion, which this session has not yet set (GRT-0232 amid the setup
# repair of try T).
grt::set_allow_congestion 1
# The clock tree's branch trims are placed again on global routes where the flow asks for it
# (TOP_CLOCK_RETRIM in config.mk, off by default).
if {$::env(TOP_CLOCK_RETRIM)} {
  source $::env(TOP_FLOW_DIR)/clock_retrim.tcl
}
# Timing is repaired on global routes here, at the start of the route step.
estimate_parasitics -global_routing
repair_design_helper

# code SRAM inputs that the strip's long nets leave slow
source [file dirname $::env(TOP_FLOW_DIR)]/common/macro_inputs.tcl
set slow [slow_macro_inputs $::env(CODE_SRAM) $::env(TOP_SRAM_INPUT_SLEW)]
puts "global repair: [buffer_macro_inputs $slow] code SRAM input nets over $::env(TOP_SRAM_INPUT_SLEW) ns buffered"
protect_macro_inputs $::env(CODE_SRAM) 1
estimate_parasitics -global_routing

# Setup is repaired here without rebuffering: the tree's step takes out the chains of rebuffer
# cells that repair strings on side paths (chains.tcl), but remove_buffers on global routes stopped
# the router (signal 11 in GlobalRouter::removeNet, try U, after 73 chained cells from this repair).
repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
# hold repair may still buffer them, next to their pins
protect_macro_inputs $::env(CODE_SRAM) 0
repair_timing_helper -hold

source $::env(TOP_FLOW_DIR)/topmetal1_columns.tcl
add_topmetal1_keepouts
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt

# Antennas are repaired on the global routes, once the netlist is final, so that detailed routing
# places the diodes' wires with all others in one pass. Repaired after detailed routing instead
# (the ECO of try S2), 175 diodes beside 91 nets took the router from 3,800 violations through 64
# iterations, and a second round of 14 diodes as many again. The ECO's antenna rounds repair
# what the detailed routes still break.
repair_antennas -iterations 3
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
remove_topmetal1_keepouts
check_placement -verbose

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
orfs_write_db $::env(RESULTS_DIR)/5_1_grt_repaired.odb
