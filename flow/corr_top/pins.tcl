source $::env(TOP_FLOW_DIR)/plan.tcl

# port order, west to east
set ports {clk rst_n adc_sync}
for {set i 0} {$i < 64} {incr i} { lappend ports "adc_data\[$i\]" }
lappend ports prof_valid prof_ready
for {set i 0} {$i < 64} {incr i} { lappend ports "prof_data\[$i\]" }
lappend ports reg_req reg_write
for {set i 0} {$i < 12} {incr i} { lappend ports "reg_addr\[$i\]" }
for {set i 0} {$i < 32} {incr i} { lappend ports "reg_wdata\[$i\]" }
lappend ports reg_ack
for {set i 0} {$i < 32} {incr i} { lappend ports "reg_rdata\[$i\]" }
lappend ports host_clk host_rst_n scan_en test_mode
for {set i 0} {$i < 4} {incr i} { lappend ports "scan_in\[$i\]" }
for {set i 0} {$i < 4} {incr i} { lappend ports "scan_out\[$i\]" }

set block [ord::get_db_block]
if {[llength $ports] != [llength [$block getBTerms]]} {
  error "the pin list has [llength $ports] ports, the netlist [llength [$block getBTerms]]"
}

# even spacing on Metal4 tracks, centred on the south edge
set pitch $::env(TOP_PIN_PITCH)
set span [expr {([llength $ports] - 1) * $pitch}]
set first [snap_down [expr {($::plan(die_width) - $span) / 2.0}] $::plan(site)]
set index 0
foreach port $ports {
  if {[$block findBTerm $port] eq "NULL"} {
    error "no port $port in the netlist"
  }
  set x [format %.3f [expr {$first + $index * $pitch}]]
  place_pin -pin_name $port -layer Metal4 -location [list $x 0] -pin_size {0.3 1.0} -force_to_die_boundary
  incr index
}
