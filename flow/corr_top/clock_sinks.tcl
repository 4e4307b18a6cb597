# The tree builder would put the partitions and the code SRAMs on a macro tree of their own. Their
# clock pins are taken off clk here, and cts.tcl joins the SRAMs to the register tree and the
# partitions to the spine.
set block [ord::get_db_block]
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
# route overflowed on Metal5 and TopMetal1). Each gate is copied once for every 8 flops that lie
# together, and the copies become sinks of the one tree.
proc nearest_group {seed others size} {
  lassign $seed seed_x seed_y
  set ranked [lmap other $others {
    lassign $other x y
    list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $other
  }]
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$size - 1}]] { lindex $entry 1 }]
}

set copies 0
foreach gate [$block getInsts] {
  if {![string match sg13g2_*lgcp* [[$gate getMaster] getName]]} continue
  set gated [[$gate findITerm GCLK] getNet]
  set flops {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend flops [list $x $y $iterm]
    }
  }
  if {[llength $flops] <= 8} continue
  set first 1
  while {[llength $flops]} {
    set seed [lindex [lsort -integer -index 0 [lsort -integer -index 1 $flops]] 0]
    set group [nearest_group $seed $flops 8]
    set rest {}
    foreach flop $flops {
      if {$flop ni $group} { lappend rest $flop }
    }
    set flops $rest
    if {$first} {
      set first 0
      set kept $group
      continue
    }
    incr copies
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$copies"]
    set net [odb::dbNet_create $block "[$gated getName]_copy$copies"]
    $net setSigType CLOCK
    foreach pin {GATE SCE CLK} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    [$copy findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach flop $group {
      lassign $flop x y iterm
      $iterm disconnect
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $copy setPlacementStatus PLACED
  }
  lassign [$gate getLocation] x y
  set sum_x 0
  set sum_y 0
  foreach flop $kept {
    incr sum_x [lindex $flop 0]
    incr sum_y [lindex $flop 1]
  }
  $gate setLocation [expr {$sum_x / [llength $kept]}] [expr {$sum_y / [llength $kept]}]
}
puts "clock sinks: $copies clock gate copies"
global_connect
detailed_placement

# The spine is routed on TopMetal1 (spine_guides.tcl), and the trunks of the tree mostly on
# Metal4 and Metal5. The platform's clock wire (2.5 ohm/um) would put the spine 2 ns late, so
# the tree is built and timed with Metal5 across and TopMetal1 upright.
set_wire_rc -clock -layers {Metal5 TopMetal1}
