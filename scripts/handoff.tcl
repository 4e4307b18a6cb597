set level $::env(HANDOFF_LEVEL)
set corner $::env(PART_ABSTRACT_CORNER)
set out $::env(PART_ABSTRACT_DIR)

# views, by the partition's own script
# That script names its library and cell corr_part, so its two writers are wrapped to give the
# level's own name. For the partition the names stay as they are.
foreach command {write_timing_model write_abstract_lef} {
  rename $command ${command}_of_openroad
  proc $command {args} [string map [list COMMAND $command] {
    COMMAND_of_openroad {*}[lmap arg $args { string map [list corr_part $::level] $arg }]
  }]
}
source flow/corr_part/abstract.tcl

# libraries of the session
set libraries [dict get {slow SLOW_LIB_FILES typ TYP_LIB_FILES fast FAST_LIB_FILES} $corner]
set file [open $out/liberty_$corner.txt w]
puts $file [join $::env($libraries) \n]
close $file

# netlist, without cells that have no signal pin (fill, decap)
if {$corner eq "slow"} {
  set block [ord::get_db_block]
  set masters [dict create]
  foreach inst [$block getInsts] {
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
  }
  set physical {}
  dict for {name master} $masters {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {!$signals} {
      lappend physical $name
    }
  }
  write_verilog -remove_cells $physical $out/$level.v
  puts "handoff: $level netlist, left out [lsort $physical]"
}
puts "handoff: $level views at $corner"
