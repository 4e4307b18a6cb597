# Input buffers of the ports outside the buses
# The bus inputs go unbuffered to their entry paths, so that each path's cells and wire stay
# within 200 um of its pin (BUFFER_PORTS_ARGS buffers the outputs alone). Sign-off's electrical
# check wants a buffer between any other input and the logic it meets (rst_n and part_index), so
# each input outside the buses and the clock gets one here, at its pin, before design repair at
# placement (before global placement, the placer's own remove_buffers would take it out again).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buses {smp_in code_in ctl_in phase_in dump_in peak_in rd_in}
set buffered 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT"} continue
  set name [$bterm getName]
  regexp {^([^\[]+)} $name -> base
  if {$base in $buses || $base eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL" || ![llength [$net getITerms]]} continue
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$net getName] \
    -load_pins [get_pins -of_objects [get_nets [$net getName]] -filter "direction==input"] \
    -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name port_input
  incr buffered
}
if {$buffered == 0} {
  error "port buffers: no input outside the buses was buffered"
}
puts "port buffers: $buffered inputs outside the buses buffered"
