# Rows keep a micron from the macros at the sides and just clear them above and below, so that
# no rail reaches into a macro.
cut_rows -halo_width_x 1.0 -halo_width_y 0.3

# wells beside the code SRAMs
source $::env(TOP_FLOW_DIR)/sram_sides.tcl
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set trimmed [trim_rows [code_sram_sides [expr {round($::env(TOP_SRAM_SIDE_GAP) * $dbu)}]]]
puts "rows: $trimmed rows trimmed to $::env(TOP_SRAM_SIDE_GAP) um beside the code SRAMs"

# strip's top row
# Its upper rail lies just under P0, where TopMetal1 cannot reach it, so it is fed
# only from the service channel. The row keeps the part west of the end of P0's pin column, where
# the buses' registers sit, and the rest goes.
source $::env(TOP_FLOW_DIR)/plan.tcl
set block [ord::get_db_block]
set part_master [[ord::get_db] findMaster corr_part]
set column_end 0
foreach mterm [$part_master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box yMin] == 0} { set column_end [expr {max($column_end, [$box xMax])}] }
    }
  }
}
if {$column_end == 0} {
  error "rows: corr_part has no pin on its south edge"
}
set cut_x [expr {round(($::plan(part_x) + 10.0) * $dbu) + $column_end}]
set part_bottom [expr {round($::plan(part_y,0) * $dbu)}]
set zones {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] > $part_bottom || [$box yMax] <= $part_bottom - round($::plan(row) * $dbu) || [$box xMax] <= $cut_x} continue
  lappend zones [list $cut_x [$box yMin] [$box xMax] [$box yMax]]
}
set trimmed [trim_rows $zones]
puts "rows: the strip's top row ends [format %.2f [expr {$cut_x / double($dbu)}]] um from the west edge ($trimmed rows)"
