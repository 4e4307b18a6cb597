source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]

# partitions, south to north, all R0 so that the buses cross the channels straight
for {set k 0} {$k < 4} {incr k} {
  set name u_part$k
  if {[$block findInst $name] eq "NULL"} {
    error "no partition instance $name"
  }
  place_macro -macro_name $name -location [list $::plan(part_x) $::plan(part_y,$k)] -orientation R0 -exact
}

# code SRAMs, the lower one mirrored so that the pins face each other
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "RM_IHPSG13_1P_256x64_c2_bm_bist"} {
    lappend srams [$inst getName]
  }
}
set srams [lsort $srams]
if {[llength $srams] != 2} {
  error "expected two code SRAMs, found [llength $srams]"
}
place_macro -macro_name [lindex $srams 0] -location [list $::plan(sram_x) $::plan(sram_low_y)] -orientation MX -exact
place_macro -macro_name [lindex $srams 1] -location [list $::plan(sram_x) $::plan(sram_high_y)] -orientation R0 -exact

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# keep-outs along the pin edges
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(TOP_SRAM_KEEPOUT) * $dbu)}]
foreach name $srams {
  set box [[$block findInst $name] getBBox]
  if {[[$block findInst $name] getOrient] eq "MX"} {
    odb::dbBlockage_create $block [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $keepout}]
  } else {
    odb::dbBlockage_create $block [$box xMin] [expr {[$box yMin] - $keepout}] [$box xMax] [$box yMin]
  }
}
