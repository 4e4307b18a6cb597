# The FIFO's gated leaves. Below each copy of a FIFO entry's clock gate one buf_4 drives 8 flops
# of that entry (clock_sinks.tcl), and an entry's 64 flops lie in the readout's bit slices over
# about 470 by 670 um, so some leaves span up to 800 um. On the second routed top the leaves that
# span more than about 380 um (half-perimeter of their clock pins) gave the flops' clock pins up
# to 569 ps of slew at the typical corner, against 150 ps; those under 350 um stayed under 135
# ps, and a buf_16 in place of the buf_4 still left 421 ps, since the wire's resistance dominates.
# The top's ECO therefore splits every leaf wider than TOP_LEAF_SPAN um: its flops are cut in
# halves across their longer side until each part spans at most TOP_LEAF_PART um, each part gets
# a buf_4 at its middle, and the leaf's own buffer drives those buffers. Each flop of a split leaf
# so has one buffer more ahead of it; the ECO's timing repair sees the new arrivals. The leaf's
# buffer keeps its size and place: made a buf_8 in a first try, 12 of them had to move 30 to 90
# um for room. Sourced by eco_edits.tcl.
source $::env(TOP_FLOW_DIR)/clock_bands.tcl

proc leaf_span {points} {
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  return [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
}

proc leaf_parts {points limit} {
  if {[llength $points] < 2 || [leaf_span $points] <= $limit} {
    return [list $points]
  }
  set xs [lsort -integer [lmap p $points {lindex $p 0}]]
  set ys [lsort -integer [lmap p $points {lindex $p 1}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_parts [lrange $sorted 0 [expr {$half - 1}]] $limit] [leaf_parts [lrange $sorted $half end] $limit]]
}

proc split_fifo_leaves {span_um part_um} {
  global block dbu
  set span [expr {round($span_um * $dbu)}]
  set part [expr {round($part_um * $dbu)}]
  set db [ord::get_db]
  set buf_4 [$db findMaster sg13g2_buf_4]
  set split 0
  set added 0
  foreach buffer [$block getInsts] {
    if {![string match {*u_gate.u_cell_buffer*} [$buffer getName]]} continue
    set leaf [[$buffer findITerm X] getNet]
    set points {}
    foreach iterm [$leaf getITerms] {
      # the route stage's diodes stay on the leaf, and the ECO's antenna rounds check it again
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] getType] eq "CORE_ANTENNACELL"} continue
      if {[[$iterm getMTerm] getName] ne "CLK"} {
        error "fifo leaves: [$leaf getName] drives [[$iterm getInst] getName]/[[$iterm getMTerm] getName], not a flop's clock pin"
      }
      lassign [$iterm getAvgXY] found x y
      lappend points [list $x $y $iterm]
    }
    if {[leaf_span $points] <= $span} continue
    set index 0
    foreach group [leaf_parts $points $part] {
      add_group_buffer $buf_4 "[$buffer getName]_part$index" "[$leaf getName]_part$index" $leaf $group
      incr index
      incr added
    }
    incr split
  }
  puts "fifo leaves: $split leaves wider than $span_um um split, $added buffers added"
  return $split
}
