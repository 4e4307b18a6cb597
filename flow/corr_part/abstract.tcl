# One corner is loaded per session. With several, write_timing_model gives every view the slow
# corner's clock-to-output, which would hide hold misses at the top.
set corner $::env(PART_ABSTRACT_CORNER)
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb

# parasitics
# The kit's extraction rules are nominal. The slow view takes 12% more capacitance and the fast
# view 12% less, as the sign-off extraction does.
set scale [dict get {slow 1.12 typ 1 fast 0.88} $corner]
set spef $::env(OBJECTS_DIR)/abstract_$corner.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef.nominal
set nominal [open $spef.nominal]
set scaled [open $spef w]
puts -nonewline $scaled [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $nominal]]
close $nominal
close $scaled
file delete $spef.nominal
read_spef $spef

# constraints
# The views are written without the ports' driving cell, which write_timing_model would count
# into every arc, so set_driving_cell is switched off while the constraints are read.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_of_flow
proc set_driving_cell {args} {}
source $::env(PART_SDC_FILE)
rename set_driving_cell {}
rename set_driving_cell_of_flow set_driving_cell
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# views
file mkdir $::env(PART_ABSTRACT_DIR)
write_timing_model -library_name corr_part_$corner -cell_name corr_part $::env(PART_ABSTRACT_DIR)/corr_part_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(PART_ABSTRACT_DIR)/corr_part.lef
}
report_checks -path_delay min_max -format end -group_path_count 3
