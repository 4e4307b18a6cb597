source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(TOP_FLOW_DIR)/clock_procs.tcl


# code SRAMs onto the register tree
# Each goes on the nearest leaf of its own band (clock_bands.tcl) that still has room under the
# fanout limit of 8. The nearest leaf of any band lay across the SRAM from its clock pin.
source $::env(TOP_FLOW_DIR)/clock_bands.tcl
set port_net [[$block findBTerm clk] getNet]
set leaves [tree_sinks $port_net 1]
set partition_pins {}
foreach entry $::held_clock_pins {
  set pin [lindex $entry 0]
  if {[[[$pin getInst] getMaster] getName] eq "corr_part"} {
    lappend partition_pins $pin
    continue
  }
  lassign [$pin getAvgXY] found x y
  set band [clock_band $x $y]
  set best NULL
  foreach net $leaves {
    if {[llength [$net getITerms]] > 8} continue
    lassign [[$net getFirstOutput] getAvgXY] found leaf_x leaf_y
    if {[clock_band $leaf_x $leaf_y] ne $band} continue
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "clock tree: no leaf has room for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts [format "clock tree: %s on %s in band %s, %.1f um from its driver" [[$pin getInst] getName] [$best getName] $band [expr {$best_distance / double($dbu)}]]
}

# sinks across a code SRAM from their driver get a buffer in their own band, before the branches
# are balanced
split_clock_bands
global_connect

# root
# A buffer beside the port takes the branches of the tree and the spine, so that the long net to
# the middle of the strip is not left to the driver outside.
set root_net [odb::dbNet_create $block clock_root_net]
set branches {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set head [$iterm getInst]
  set sinks {}
  foreach out [$head getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { set sinks [tree_sinks [$out getNet]] }
  }
  lappend branches [list [$head getName] $head $sinks]
  $iterm disconnect
  $iterm connect $root_net
}
lassign [lrange [[$block findBTerm clk] getFirstPinLocation] 1 2] port_x port_y
set port_x [expr {$port_x / double($dbu)}]
add_clock_buffer clock_root sg13g2_buf_16 $port_x [expr {2 * $::plan(row)}] $port_net $root_net

# spine
# A chain of repeaters rises through the service channel to a hub at the partitions' mid-height,
# and the hub drives one branch up and one down, each repeated twice on its way to the outer
# partition's tap. The inner partition's tap hangs on the branch's first net behind two trim
# buffers, which are placed like the branch's repeaters, so that both paths have the same cells and
# the same lengths of wire at every corner. No segment is long enough for its layer to matter. The
# single spine net of release 1.1 was routed on Metal4 and Metal2 (2.1 kohm), and its taps arrived
# 0.31 ns apart.
if {[llength $partition_pins] != 4} {
  error "clock tree: expected four partition clk pins, found [llength $partition_pins]"
}
set partition_pins [lmap entry [lsort -real -index 0 [lmap pin $partition_pins {
  list [expr {[[$pin getBBox] yMin] / double($dbu)}] $pin
}]] { lindex $entry 1 }]
set spine_x [expr {$::plan(part_x) - 8.0}]
set taps {}
foreach pin $partition_pins {
  set name [[$pin getInst] getName]
  set tap_net [odb::dbNet_create $block clock_$name]
  $tap_net setSigType CLOCK
  lappend taps [list $name [expr {[[$pin getBBox] yMin] / double($dbu) - $::plan(row)}] $tap_net]
  $pin connect $tap_net
}

# trunk, a repeater about every partition pitch
set trunk_net [odb::dbNet_create $block clock_spine_0]
set trunk_y [expr {4 * $::plan(row)}]
set spine [add_clock_buffer clock_spine_driver sg13g2_buf_16 0.0 $trunk_y $root_net $trunk_net]
set hub_y [expr {([lindex $taps 0 1] + [lindex $taps 3 1]) / 2.0}]
set segments [expr {max(1, round(($hub_y - $trunk_y) / $::plan(part_pitch)))}]
for {set index 1} {$index <= $segments} {incr index} {
  set next_net [odb::dbNet_create $block clock_spine_$index]
  set y [expr {$trunk_y + $index * ($hub_y - $trunk_y) / $segments}]
  add_clock_buffer clock_spine_repeater_$index sg13g2_buf_16 $spine_x $y $trunk_net $next_net
  set trunk_net $next_net
}
puts [format "clock tree: spine hub at y %.1f um after %d repeaters" $hub_y $segments]

# branches, each with its outer and inner partition
# The router puts each 450 um segment on Metal2 or Metal4 as it finds room, and a segment on Metal4
# loads its driver more (21 ps more on a buf_8 repeater). With buf_8 the four pins of one routed top
# arrived 0.109 ns apart at the slow corner, so the segments are driven by buf_16.
foreach {side outer inner} {down 0 1 up 3 2} {
  lassign [lindex $taps $outer] outer_name outer_y outer_net
  lassign [lindex $taps $inner] inner_name inner_y inner_net
  set first_y [expr {$inner_y + ($inner > $outer ? -1 : 1) * $::plan(row)}]
  set middle_y [expr {($inner_y + $outer_y) / 2.0}]
  set head_net [odb::dbNet_create $block clock_spine_$side]
  add_clock_buffer clock_spine_head_$side sg13g2_buf_16 $spine_x $hub_y $trunk_net $head_net
  set input $head_net
  foreach {stage y} [list repeater_1 $first_y repeater_2 $middle_y] {
    set net [odb::dbNet_create $block clock_spine_${side}_${stage}_net]
    add_clock_buffer clock_spine_${side}_$stage sg13g2_buf_16 $spine_x $y $input $net
    set input $net
  }
  add_clock_buffer clock_tap_$outer_name sg13g2_buf_8 $spine_x $outer_y $input $outer_net
  set input $head_net
  foreach {stage y} [list 1 $first_y 2 $middle_y] {
    set net [odb::dbNet_create $block clock_trim_${inner_name}_${stage}_net]
    add_clock_buffer clock_trim_${inner_name}_$stage sg13g2_buf_16 $spine_x $y $input $net
    set input $net
  }
  add_clock_buffer clock_tap_$inner_name sg13g2_buf_8 $spine_x $inner_y $input $inner_net
}
lappend branches [list spine $spine $partition_pins]
global_connect

# balance
# Each branch is delayed by buffers at its head until its registers meet the latest branch at the
# slow corner. A partition counts by its clk pin and its insertion delay.
set stage_cell sg13g2_buf_8
set half_stage 0.045

set ::stage_cell sg13g2_buf_8
set half_stage 0.045
set delays 0

# common delay
# The strip's branches first share one chain at the root, as long as the earliest of them allows,
# so that paths between them keep the delay on their common clock path. Chains of their own, about
# 2 ns a branch at the slow corner, would each be derated apart.
estimate_parasitics -placement
set latest [tcl::mathfunc::max {*}[lmap branch $branches { branch_arrival $branch slow }]]
set strip_net [odb::dbNet_create $block clock_strip_net]
set strip {}
foreach branch $branches {
  lassign $branch name head
  if {$name eq "spine"} continue
  set input [clock_input $head]
  $input disconnect
  $input connect $strip_net
  lappend strip $branch
}
set common [list [list strip [add_clock_buffer clock_strip_root $::stage_cell $port_x [expr {3 * $::plan(row)}] $root_net $strip_net] {}]]
while 1 {
  estimate_parasitics -placement
  set deficit [tcl::mathfunc::min {*}[lmap branch $strip { expr {$latest - [branch_arrival $branch slow]} }]]
  if {$deficit < 2 * $half_stage} break
  if {[incr delays] > 64} {
    error "clock tree: the strip's branches still [format %.3f $deficit] ns early after 64 delay buffers"
  }
  lset common 0 1 [add_delay $common 0 clock_delay_$delays]
  puts [format "clock tree: strip %.3f ns early, common delay buffer %d" $deficit $delays]
}
# branch trims
# The target is the latest branch before any delay. Chasing the latest of each round let the
# branches overtake each other in turn, a stage at a time, until the 40 buffers ran out.
proc placed_edit {edit} {
  set result [{*}$edit]
  estimate_parasitics -placement
  return $result
}
trim_branches branches delays $latest branch_arrival placed_edit "clock tree" clock_delay_ $half_stage
global_connect
detailed_placement
estimate_parasitics -placement

# report
foreach corner {slow fast} {
  foreach branch $branches {
    lassign $branch name head sinks
    set times [lmap iterm $sinks { clock_arrival $iterm $corner }]
    puts [format "clock tree: %s %-28s %4d sinks, arrival %.3f to %.3f ns, mean %.3f" $corner $name [llength $times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
  }
  foreach pin $partition_pins {
    set arrival [clock_arrival $pin $corner]
    puts [format "clock tree: %s %s/clk at %.3f ns, its flops at %.3f ns" $corner [[$pin getInst] getName] $arrival \
      [expr {$arrival + [partition_insertion $corner]}]]
  }
}
