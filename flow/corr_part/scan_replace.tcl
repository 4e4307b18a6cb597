# scan flops go in before the power grid, since scan_replace crashes on IHP once the grid exists
scan_replace

set flops 0
set plain {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    continue
  }
  incr flops
  set master [get_property $cell ref_name]
  if {![string match sg13g2_sdf* $master]} {
    lappend plain "$name ($master)"
  }
}
if {[llength $plain]} {
  error "[llength $plain] registers are not scan flops: [lrange $plain 0 9]"
}
puts "scan_replace: $flops registers, all scan flops"
