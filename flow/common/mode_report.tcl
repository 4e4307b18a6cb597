# Timing of a round's layout in one sign-off mode, from the round's own parasitics, in a session of
# its own since a session keeps every constraint that it has read.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_MODE_ODB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
}
set ::clock_tree_built 1
source $::env(ECO_MODE_SDC)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
puts [format "mode %s %.4f %.4f %d %d" [file rootname [file tail $::env(ECO_MODE_SDC)]] \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
