set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)

foreach library [split [string trim $::env(HANDOFF_LIBERTY)] \n] {
  read_liberty $library
}
read_verilog $level.v
link_design $level
read_spef ${level}_$corner.spef

# Drivers without parasitics count only where their net has a load. The tree builder's dummy
# loads (clkload*) drive nothing.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set loaded {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
puts "check: [llength $loaded] loaded drivers without parasitics [lrange $loaded 0 4]"

set ::clock_tree_built 1
read_sdc $level.$mode.sdc
set_propagated_clock [all_clocks]
foreach {check side} {setup max hold min} {
  set worst ""
  foreach end [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < $worst} {
      set worst [get_property $end slack]
    }
  }
  puts [format "check: %s %s %s worst %s ns" $mode $corner $check [expr {$worst eq "" ? "none" : [format %.3f $worst]}]]
}
if {[llength $loaded]} {
  puts "Error: [llength $loaded] loaded nets have no parasitics"
  exit 1
}
puts "check: $level $mode $corner read"
