# pdngen happens to write two TopVia1 arrays where a mesh stripe, the rail under it and a TopMetal1
# stripe cross: one of the mesh's Metal5 connection and one at the top of the rail's via stack.
# Where the TopMetal1 stub in a channel is clipped, their cuts lie 85 nm apart and merge into cuts
# wider than the 0.42 um that TV1.a allows (56 of them on the first two routed tops). Of two such
# arrays on one net, the smaller goes: the stack still lands on the mesh stripe, which the larger
# one joins to TopMetal1. Sourced after pdngen (after_pdn.tcl) and again by the top's ECO, where it
# only takes cuts away, so no signal wire moves.
proc topvia1_boxes {} {
  set found {}
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        foreach shape [$via getBoxes] {
          if {[[$shape getTechLayer] getName] eq "TopVia1"} {
            lappend found [list $name $box]
            break
          }
        }
      }
    }
  }
  return $found
}
proc remove_doubled_topvia1 {} {
  set removed 0
  set boxes [topvia1_boxes]
  set by_column [dict create]
  foreach entry $boxes {
    lassign $entry net box
    dict lappend by_column "$net,[expr {([$box xMin] + [$box xMax]) / 2}]" $box
  }
  dict for {key column} $by_column {
    set column [lsort -command {apply {{a b} {expr {[$a yMin] - [$b yMin]}}}} $column]
    for {set i 0} {$i < [llength $column] - 1} {incr i} {
      set a [lindex $column $i]
      set b [lindex $column [expr {$i + 1}]]
      if {[$b yMin] >= [$a yMax]} continue
      set area_a [expr {([$a yMax] - [$a yMin]) * ([$a xMax] - [$a xMin])}]
      set area_b [expr {([$b yMax] - [$b yMin]) * ([$b xMax] - [$b xMin])}]
      if {$area_a == $area_b && [$a yMin] == [$b yMin]} continue
      set smaller [expr {$area_a < $area_b ? $a : $b}]
      odb::dbSBox_destroy $smaller
      set column [lreplace $column [lsearch -exact $column $smaller] [lsearch -exact $column $smaller]]
      incr removed
      incr i -1
    }
  }
  puts "pdn: $removed overlapping TopVia1 arrays removed"
  return $removed
}
