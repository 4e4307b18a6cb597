# Global routing counts a TopMetal1 track as free unless a supply stripe covers it, but a track
# within a spacing of a stripe is lost too. Over the code SRAMs, where only TopMetal1 is free,
# it put two nets in gcell columns that had room for one, and detailed routing left 40 shorts
# with the SRAMs' Metal4 supply pins there. While the global router runs, TopMetal1 is
# obstructed along each stripe of the grid out to where a wire may start, and the obstructions
# go again before detailed routing. Region adjustments were tried first, but overlapping ones
# wrapped the capacity around (and a single one over each code SRAM did too, on the top of
# b85e0d3: TopMetal1's resource rose from 25,574 to 810,863).
#
# Above the middle of the code SRAMs the global router's TopMetal1 capacity is cut further. The
# register port (south of the lower SRAM, by the host ports at x 643 to 1017 um), the register
# file and the code store's sequencing (in the gap, above the SRAMs' address and control pins at
# x 670 to 703 um) and their loads north of the upper SRAM line up in one column about x 700 um,
# and their nets cross both SRAMs there and come down amid the SRAMs' pins. Global routing found
# room for them, but detailed routing did not: on the top of b85e0d3 it held 818 violations at its
# 5th iteration and 206 at its 16th, at 15 to 23 minutes an iteration, nearly all over the code
# SRAMs at x 650 to 800 um (Metal5 run against the grain under TopMetal1's tracks, TopMetal1
# shorts). Halving TopMetal1 there for global routing (every other track, x 600 to 850 um) left
# 18 violations after 15 iterations; closing it from x 650 to 800 um and halving it from 550 to
# 650 and 800 to 900 um, as below, routed to 0 violations at the 11th iteration in 12 minutes
# (runs/top_route.rst, Detailed routing over the code SRAMs). With the read-select registers,
# halving alone at 550 to 900 um met global routing but left detailed routing at 38 violations
# after 11 iterations over the lower SRAM at x 650 to 800 um, and closing only over the lower SRAM
# left 203 after 8 (runs/top_route.rst, The routing plan over the code SRAMs).
set ::topmetal1_sram_closed {650.0 800.0}
set ::topmetal1_sram_halved {550.0 900.0}
proc add_topmetal1_keepouts {{sram_closure 1}} {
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
  set closed 0
  set halved 0
  set dbu [$block getDbUnitsPerMicron]
  lassign [lmap x $::topmetal1_sram_closed {expr {round($x * $dbu)}}] closed_x0 closed_x1
  lassign [lmap x $::topmetal1_sram_halved {expr {round($x * $dbu)}}] halved_x0 halved_x1
  set pitch [expr {round(3.28 * $dbu)}]
  set half_width [expr {round(0.5 * $dbu)}]
  foreach inst [$block getInsts] {
    if {!$sram_closure || [[$inst getMaster] getName] ne $::env(CODE_SRAM)} continue
    set box [$inst getBBox]
    lappend ::topmetal1_keepouts [odb::dbObstruction_create $block $topmetal1 \
      $closed_x0 [$box yMin] $closed_x1 [$box yMax]]
    incr closed
    # every other track of tracks.tcl (offset 1.46, pitch 3.28) outside the closed span
    for {set track [expr {round(1.46 * $dbu)}]} {$track < $halved_x1} {incr track [expr {2 * $pitch}]} {
      if {$track < $halved_x0 || ($track > $closed_x0 - $dbu && $track < $closed_x1 + $dbu)} continue
      lappend ::topmetal1_keepouts [odb::dbObstruction_create $block $topmetal1 \
        [expr {$track - $half_width}] [$box yMin] [expr {$track + $half_width}] [$box yMax]]
      incr halved
    }
  }
  if {$sram_closure && $closed != 2} {
    error "topmetal1 columns: $closed code SRAMs found, 2 expected"
  }
  if {$sram_closure} {
    puts "topmetal1 columns: TopMetal1 over the code SRAMs closed at x $::topmetal1_sram_closed um, $halved tracks closed at x $::topmetal1_sram_halved um"
  }
  puts "topmetal1 columns: [llength $::topmetal1_keepouts] stripes of the grid widened for global routing"
}

proc remove_topmetal1_keepouts {} {
  foreach obstruction $::topmetal1_keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  set ::topmetal1_keepouts {}
}
