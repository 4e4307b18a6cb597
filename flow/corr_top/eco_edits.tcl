# ECO hook of the top's first repair round (ECO_EDITS_TCL), sourced before its repairs: the grid's
# doubled TopVia1 arrays go (pdn_vias.tcl), the rows beside the code SRAMs are trimmed
# (sram_sides.tcl), the FIFO's wide gated leaves are split (fifo_leaves.tcl) and unbuffered inputs
# get a buffer at their pins. The second round repairs from the first round's extracted layout.
source $::env(TOP_FLOW_DIR)/pdn_vias.tcl
remove_doubled_topvia1
source $::env(TOP_FLOW_DIR)/sram_sides.tcl
trim_rows_beside_code_srams $::env(TOP_SRAM_SIDE_GAP) $::env(TOP_SRAM_SIDE_BAND)
source $::env(TOP_FLOW_DIR)/fifo_leaves.tcl
split_fifo_leaves $::env(TOP_LEAF_SPAN) $::env(TOP_LEAF_PART)

# Scan inputs 2 and 3 are stitched to their first flops at placement, after the port buffers,
# and only a hold repair may put a cell between (sign-off's port_buffers item). Each signal input
# whose loads are not all buffers, delay cells or antenna diodes gets a buffer at its pin.
# The input nets carry antenna diodes, and on the extracted parasitics insert_buffer then stopped
# the ECO (EST-0104, inconsistent parasitics state), so the buffers go in on placement estimates;
# the ECO reads the extracted parasitics again after this hook.
set eco_block [ord::get_db_block]
set eco_dbu [$eco_block getDbUnitsPerMicron]
estimate_parasitics -placement
set port_buffers 0
foreach bterm [$eco_block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL"} continue
  set loads {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {![regexp {^sg13g2_(antenna|buf_|dlygate)} [[[$iterm getInst] getMaster] getName]]} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} continue
  # the loads' own diodes go behind the buffer with them, and the pin's diode stays
  lappend loads {*}[diodes_beside [$bterm getNet] [lmap iterm $loads {iterm_name $iterm}]]
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_1 -net [[$bterm getNet] getName] -load_pins [lmap iterm $loads {sta::find_pin [iterm_name $iterm]}] \
    -location [list [expr {$x / double($eco_dbu)}] [expr {$y / double($eco_dbu)}]] -buffer_name input_buffer
  puts "eco edits: [$bterm getName] buffered at its pin, [llength $loads] loads"
  incr port_buffers
}
puts "eco edits: $port_buffers inputs buffered at their pins"

# Hold into the top's registers that the partitions launch into. The partitions' timing views give
# only their outputs' latest clock-to-output, and the kit's later cell Liberty is faster at the fast
# corner, so flat timing with it read such a capture 0.073 ns worse than sign-off's view-based
# timing (release 1.2, attempt 4: u_phase_loop.peak_word[30], +0.06 against -0.013 ns). For the
# ECO's repairs, their clock pins take 0.1 ns more hold uncertainty than the SDC's 0.05 ns.
set partitions [get_cells {u_part0 u_part1 u_part2 u_part3}]
set capture_clocks {}
set crossings [find_timing_paths -from [get_pins -of_objects $partitions -filter "direction == output"] \
  -path_delay min -group_path_count 100000 -endpoint_path_count 1]
foreach path $crossings {
  # ports and the partitions' own inputs are not top registers
  set iterm [sta::sta_to_db_pin [get_property $path endpoint]]
  if {$iterm eq "NULL"} continue
  set inst [$iterm getInst]
  if {[string match u_part* [$inst getName]]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin ne "NULL"} {
    lappend capture_clocks [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  }
}
if {![llength $capture_clocks]} {
  error "eco edits: no top register captures from the partitions"
}
set_clock_uncertainty -hold 0.15 $capture_clocks
puts "eco edits: [llength $capture_clocks] top registers that the partitions launch into take 0.15 ns of hold uncertainty"
