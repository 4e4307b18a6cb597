define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(TOP_ECO_SOURCE)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# extracted parasitics
# The kit's rules are nominal. The slow corner takes 12% more capacitance and the fast corner 12%
# less, as sign-off's extraction does within about a point.
proc read_extracted_parasitics {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
  write_spef $nominal
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $nominal]
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    set out [open $spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $in]]
    close $in
    close $out
    read_spef -corner $corner $spef
  }
}

proc violations {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $stage $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

proc write_results {} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
}

read_extracted_parasitics
set ::clock_tree_built 1
source $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]

lassign [violations before] setup hold slew capacitance
if {$setup >= 0 && $hold >= 0 && !$slew && !$capacitance} {
  puts "eco: nothing to repair"
  write_results
  exit
}

# netlist and places before the edits
proc pins_of {net} {
  return [lsort [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }]]
}

proc place_of {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

set old_pins [dict create]
foreach net [$block getNets] {
  dict set old_pins [$net getName] [pins_of $net]
}
set old_places [dict create]
foreach inst [$block getInsts] {
  dict set old_places [$inst getName] [place_of $inst]
}

# repair
# Fill comes out first, so that new and resized cells find room, and goes back in at the end.
# Unchanged cells are locked while the changed ones are legalized.
remove_fillers
source $::env(TOP_FLOW_DIR)/topmetal1_columns.tcl
add_topmetal1_keepouts
global_route -start_incremental
if {$slew || $capacitance} {
  repair_design -match_cell_footprint -verbose
}
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose

set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_places $name] && [lindex [dict get $old_places $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed or moved lose their wires and are routed again.
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
  set name [$net getName]
  set touched [expr {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [pins_of $net]}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {$touched || ![dict exists $old_places [$inst getName]] || [dict get $old_places [$inst getName]] ne [place_of $inst]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: $rerouted nets to route again"
global_route -end_incremental
remove_topmetal1_keepouts

# routing, with the antenna rounds of the route stage
set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
detailed_route {*}$route_args
for {set round 1} {[check_antennas] && $round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
  repair_antennas
  detailed_route {*}$route_args
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/6_eco_antennas.log]} {
  error "eco: antenna violations remain, see $::env(REPORTS_DIR)/6_eco_antennas.log"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_results

read_extracted_parasitics
violations after
