# Branch trims on global routes
# The tree's step (clock_tree.tcl) balances the four bands and the spine by delay buffers at their
# heads, on placement estimates. Those miss the routed tree by different amounts a band: band w's
# tree, in the tall column west of the code SRAMs, has two levels more than band 0's, and each
# routed level is slower than its estimate. The first build of release 1.3 had its bands' means
# within 0.075 ns of each other at the tree's step, but band w's registers arrived 0.25 ns after
# band 0's on average in the routed and extracted top, for a spread of 0.407 ns at the slow corner
# in flat timing. On that top's global routes the two were already 0.25 ns apart (runs/
# release_1_3.rst, The spread of the top's registers). So at the start of the route step the branch trims are taken out and
# placed again on global routes: each branch is delayed until the middle of its registers' arrivals
# at the slow corner meets the latest branch's, and the band with the earliest register then gets
# a stage more while that narrows the spread. The common chain ahead of the strip's root stays as
# the tree's step made it. Sourced from global_repair.tcl when TOP_CLOCK_RETRIM is 1.
source $::env(TOP_FLOW_DIR)/clock_procs.tcl
source $::env(TOP_FLOW_DIR)/topmetal1_columns.tcl
set ::stage_cell sg13g2_buf_8
set half_stage 0.045

set block [ord::get_db_block]
set strip_net [$block findNet clock_strip_net]
set root_net [$block findNet clock_root_net]
if {$strip_net eq "NULL" || $root_net eq "NULL"} {
  error "clock retrim: the tree has no clock_strip_net or clock_root_net"
}

# The trims of a branch are the delay buffers between its head and the net that feeds it.
proc branch_trims {head feed} {
  set trims {}
  set inst $head
  while 1 {
    set net [[clock_input $inst] getNet]
    if {$net eq $feed} {
      return $trims
    }
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_delay_* [$driver getName]]} {
      error "clock retrim: [$head getName] is fed through [$driver getName], not by [$feed getName]"
    }
    lappend trims $driver
    set inst $driver
  }
}

# An edit, with routes for the nets that it changes from the global router, and the parasitics on
# them (the refresh of trim_branches).
proc routed_edit {edit} {
  add_topmetal1_keepouts
  global_route -start_incremental
  set result [{*}$edit]
  detailed_placement
  global_route -end_incremental
  remove_topmetal1_keepouts
  estimate_parasitics -global_routing
  return $result
}

# the branches' heads fed straight from their feeds, the trims between gone
proc remove_trims {branches} {
  set removed 0
  foreach branch $branches {
    lassign $branch name head sinks feed
    set trims [branch_trims $head $feed]
    if {![llength $trims]} continue
    set input [clock_input $head]
    $input disconnect
    $input connect $feed
    foreach trim $trims {
      set net [[$trim findITerm X] getNet]
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $net
      incr removed
    }
  }
  return $removed
}

set branches {}
foreach band {0 1 2 w} {
  set head [$block findInst clock_band_$band]
  if {$head eq "NULL"} {
    error "clock retrim: no root clock_band_$band"
  }
  lappend branches [list clock_band_$band $head [tree_sinks [[$head findITerm X] getNet]] $strip_net]
}
set partition_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "corr_part"} {
    lappend partition_pins [$inst findITerm clk]
  }
}
if {[llength $partition_pins] != 4} {
  error "clock retrim: expected four partition clk pins, found [llength $partition_pins]"
}
lappend branches [list spine [$block findInst clock_spine_driver] $partition_pins $root_net]

proc report_branches {label branches} {
  foreach corner {slow fast} {
    set all {}
    foreach branch $branches {
      lassign $branch name head sinks
      set times [lmap iterm $sinks { clock_arrival $iterm $corner }]
      if {$name ne "spine"} {
        lappend all {*}$times
      }
      puts [format "clock retrim: %s, %s %-16s %4d sinks, arrival %.3f to %.3f ns, mean %.3f" $label $corner $name \
        [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
    puts [format "clock retrim: %s, %s, the bands' registers %.3f to %.3f ns, %.3f ns apart" $label $corner \
      [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
  }
}

estimate_parasitics -global_routing
report_branches "as built" $branches

# the trims of the tree's step out
puts "clock retrim: [routed_edit [list remove_trims $branches]] trims of the tree's step taken out"

# Trims on global routes, the target being the latest branch without trims, as in the tree's step.
# The bound is on the spread of the top's registers, so a branch is placed by the middle of its
# registers' arrivals rather than by their mean. The spine's four partition pins lie within a few
# picoseconds, and count with the partition's insertion delay as in the tree's step.
set latest [tcl::mathfunc::max {*}[lmap branch $branches { branch_middle $branch slow }]]
puts [format "clock retrim: without trims, the branches' middles at %s ns" [join [lmap branch $branches { format "%s %.3f" [lindex $branch 0] [branch_middle $branch slow] }] ", "]]
set delays 0
trim_branches branches delays $latest branch_middle routed_edit "clock retrim" clock_delay_route_ $half_stage

# The bands' registers are then drawn together: the band that holds the earliest register gets a
# stage more as long as that narrows the spread of all of them at the slow corner.
proc band_range {branch corner} {
  lassign $branch name head sinks
  set times [lmap iterm $sinks { clock_arrival $iterm $corner }]
  return [list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
}
proc bands_spread {corner branches} {
  set ranges {}
  for {set index 0} {$index < [llength $branches]} {incr index} {
    if {[lindex $branches $index 0] ne "spine"} {
      lappend ranges [list $index {*}[band_range [lindex $branches $index] $corner]]
    }
  }
  set low [tcl::mathfunc::min {*}[lmap range $ranges { lindex $range 1 }]]
  set high [tcl::mathfunc::max {*}[lmap range $ranges { lindex $range 2 }]]
  set earliest [lindex [lsort -real -index 1 $ranges] 0 0]
  return [list [expr {$high - $low}] $earliest]
}
while 1 {
  lassign [bands_spread slow $branches] spread early
  if {[incr delays] > 64} {
    error "clock retrim: the bands' registers still [format %.3f $spread] ns apart after 64 delay buffers"
  }
  set head [lindex $branches $early 1]
  set delay [routed_edit [list add_delay $branches $early clock_delay_route_$delays]]
  lset branches $early 1 $delay
  set narrowed [lindex [bands_spread slow $branches] 0]
  if {$narrowed > $spread - 0.005} {
    routed_edit [list remove_delay $delay $head]
    lset branches $early 1 $head
    incr delays -1
    break
  }
  puts [format "clock retrim: %s holds the earliest register, delay buffer %d, the bands' registers %.3f ns apart, from %.3f" \
    [lindex $branches $early 0] $delays $narrowed $spread]
}
global_connect
report_branches "trimmed" $branches
# Design repair stopped with EST-0104 (inconsistent parasitics state) when the parasitics were
# estimated on global routes right after these edits, and ran once they were estimated from
# placement first.
estimate_parasitics -placement
estimate_parasitics -global_routing
