# Global routing counts a TopMetal1 track as free unless a supply stripe covers it, but a track
# within a spacing of a stripe is lost too. Over the code SRAMs, where only TopMetal1 is free,
# it put two nets in gcell columns that had room for one, and detailed routing left 40 shorts
# with the SRAMs' Metal4 supply pins there. While the global router runs, TopMetal1 is
# obstructed along each stripe of the grid out to where a wire may start, and the obstructions
# go again before detailed routing. Region adjustments were tried first, but overlapping ones
# wrapped the capacity around.
proc add_topmetal1_keepouts {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set topmetal1 [[ord::get_db_tech] findLayer TopMetal1]
  set reach [expr {[$topmetal1 getSpacing] + [$topmetal1 getWidth] / 2}]
  set ::topmetal1_keepouts {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [$box getDY] < [$box getDX] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
        lappend ::topmetal1_keepouts [odb::dbObstruction_create $block $topmetal1 \
          [expr {max([$die xMin], [$box xMin] - $reach)}] [expr {max([$die yMin], [$box yMin])}] \
          [expr {min([$die xMax], [$box xMax] + $reach)}] [expr {min([$die yMax], [$box yMax])}]]
      }
    }
  }
  puts "topmetal1 columns: [llength $::topmetal1_keepouts] stripes of the grid widened for global routing"
}

proc remove_topmetal1_keepouts {} {
  foreach obstruction $::topmetal1_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::topmetal1_keepouts {}
}
