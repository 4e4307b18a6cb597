# The tree builder would put the partitions and the code SRAMs on a macro tree of their own. Their
# clock pins are taken off clk here, and cts.tcl joins the SRAMs to the register tree and the
# partitions to the spine.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::held_clock_pins {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    corr_part { set pin [$inst findITerm clk] }
    RM_IHPSG13_1P_256x64_c2_bm_bist { set pin [$inst findITerm A_CLK] }
    default { continue }
  }
  lappend ::held_clock_pins [list $pin [$pin getNet]]
  $pin disconnect
}
puts "clock sinks: [llength $::held_clock_pins] macro clock pins taken off clk"

# clock gates of the FIFO
# Each FIFO entry has one gate for its 64 flops, which the placer spreads over the readout's bit
# slices, so the tree builder ran 16 trees across the same area (280 mm of clock wire, and global
# route overflowed). Each gate is copied once for every group of at most 8 flops that spans at most
# TOP_LEAF_PART um, and the copies become sinks of the one tree. Leaves of 8 nearest flops spanned
# up to 800 um and gave their flops 569 ps of slew, against 150. A buffer beside each gate drives
# its flops, because the gate has drive strength 1, and the tree builder is kept off these nets
# (CTS_ARGS), where it would have put three buffers. The flops of one group lie in one band of
# the strip (clock_bands.tcl), since a leaf across a code SRAM gave its far flops up to 407 ps.
source $::env(TOP_FLOW_DIR)/clock_bands.tcl
proc leaf_groups {flops size limit} {
  set xs [lsort -integer [lmap flop $flops { lindex $flop 0 }]]
  set ys [lsort -integer [lmap flop $flops { lindex $flop 1 }]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $flops] < 2 || ([llength $flops] <= $size && $width + $height <= $limit)} {
    return [list $flops]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $size $limit] \
    [leaf_groups [lrange $sorted $half end] $size $limit]]
}

proc place_at_middle {inst group} {
  set sum_x 0
  set sum_y 0
  foreach flop $group {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
  }
  $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
  $inst setPlacementStatus PLACED
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

# A new buffer on the input net drives the group's sinks from their middle.
proc drive_group {master inst_name net_name input group} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $inst_name]
  set net [new_clock_net $net_name]
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  foreach sink $group {
    set iterm [lindex $sink 2]
    $iterm disconnect
    $iterm connect $net
  }
  place_at_middle $buffer $group
}

set gates {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set copies 0
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend flops [list $x $y $iterm]
    }
  }
  # no leaf crosses a code SRAM (clock_bands.tcl): the flops are parted by band first
  set bands [dict create]
  foreach flop $flops {
    dict lappend bands [clock_band {*}[lrange $flop 0 1]] $flop
  }
  set groups {}
  dict for {band members} $bands {
    lappend groups {*}[leaf_groups $members 8 [expr {round($::env(TOP_LEAF_PART) * $dbu)}]]
  }
  set index 0
  foreach group $groups {
    if {$index == 0} {
      set copy $gate
      set copy_net $gated
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      set copy_net [new_clock_net "[$gated getName]_copy$index"]
      foreach pin {GATE SCE CLK} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      [$copy findITerm GCLK] connect $copy_net
      incr copies
    }
    place_at_middle $copy $group
    drive_group sg13g2_buf_4 "[$gate getName]_buffer$index" "[$gated getName]_leaf$index" $copy_net $group
    incr index
  }
}
puts "clock sinks: [llength $gates] clock gates, $copies copies"

# band roots
# The tree builder put its inner buffers in the gap between the code SRAMs and ran its last level
# over them to the leaves south and north: those leaves arrived up to 0.5 ns after the others at
# the slow corner (0.743 ns spread in release 1.2). Each band's sinks therefore get a root buffer
# of their own, and the tree is built below each root (CTS_ARGS), so that no net of it crosses an
# SRAM. cts.tcl balances the roots against each other.
set clock_net [[$block findBTerm clk] getNet]
set bands [dict create]
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  dict lappend bands [clock_band $x $y] [list $x $y $iterm]
}
foreach band {0 1 2 w} {
  if {![dict exists $bands $band]} {
    error "clock sinks: no clk sink in band $band"
  }
  set group [dict get $bands $band]
  drive_group sg13g2_buf_16 clock_band_$band clock_band_${band}_net $clock_net $group
  puts "clock sinks: band $band, [llength $group] sinks under clock_band_$band"
}
global_connect
detailed_placement

# The routed clock nets of release 1.1 lay on Metal3 and Metal5 across and on Metal2 and Metal4
# upright, so the tree is built and timed with Metal3 and Metal4.
set_wire_rc -clock -layers {Metal3 Metal4}
