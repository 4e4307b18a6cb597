# Every top flop becomes a scan flop here, because scan_replace crashes once the power grid exists.
scan_replace

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|dlh|dll)} $master]} {
    error "[$inst getName] ($master) has no scan twin"
  }
  if {![string match sg13g2_sdf* $master]} continue
  [$inst findITerm SCE] connect $scan_enable
  incr flops
}
if {$flops == 0} {
  error "no scan flops after scan_replace"
}
puts "scan_replace: $flops scan flops, stitched after global placement"

source $::env(TOP_FLOW_DIR)/ties.tcl

# The exceptions still hold the replaced cells' old pins, and write_sdc would widen them
# to whole clocks, so the constraints are read afresh.
sta::clear_sta
read_sdc $::env(TOP_SDC_FILE)
