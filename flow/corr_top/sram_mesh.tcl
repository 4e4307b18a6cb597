# Over a code SRAM, Metal5 is the only free horizontal layer and TopMetal1 the only free vertical
# one (Metal4 is the SRAM's own supply pins and obstructions, 0.26 um apart). The strip's Metal5
# mesh, a VSS and VDD pair every four rows, took 5.4 um of every 15.12 there and walled off each
# band between its pairs, so a net that had to move north over the SRAM needed a TopMetal1 jog at
# every pair. Where TopMetal1 was full, detailed routing dropped to Metal4 and shorted the SRAM's
# supply pins (try P: most of its last 147 violations lay over the lower SRAM's east half).
# Over the SRAMs the mesh has one duty, to strap their Metal4 supply pins to TopMetal1, so every
# other pair ends at the SRAM's west side. The pairs left, 30.24 um apart, still cross every
# segment of every supply pin (VDD! is 38.8 um tall, VDDARRAY! 73.3 um, VSS! the full height).
# Sourced after pdngen (after_pdn.tcl), before any signal is routed.
proc thin_sram_mesh {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pair_pitch [expr {round(4 * $::plan(row) * $dbu)}]
  set pair_gap [expr {round($::plan(row) * $dbu)}]
  set margin [expr {round(2.0 * $dbu)}]
  set srams {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CODE_SRAM)} { lappend srams [$inst getBBox] }
  }
  if {[llength $srams] != 2} {
    error "sram mesh: [llength $srams] code SRAMs, 2 expected"
  }
  set cut_stripes 0
  set cut_vias 0
  foreach sram $srams {
    set cut_x [expr {[$sram xMin] - $margin}]
    foreach name {VSS VDD} {
      foreach swire [[$block findNet $name] getSWires] {
        set removed {}
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
          if {[$box yMin] < [$sram yMin] || [$box yMax] > [$sram yMax] || [$box xMax] < [$sram xMax]} continue
          # the pair's VSS stripe lies a row below its VDD stripe
          set pair_y [expr {$name eq "VSS" ? [$box yMin] : [$box yMin] - $pair_gap}]
          if {round(double($pair_y) / $pair_pitch) % 2 == 0} continue
          lappend removed [list [$box xMin] [$box yMin] [$box yMax] [$box getWireShapeType] $box]
        }
        foreach entry $removed {
          lassign $entry x0 y0 y1 shape box
          # the vias on the part that goes, in any of the net's special wires: to the SRAM's
          # pins and to TopMetal1
          foreach other [[$block findNet $name] getSWires] {
            foreach via [$other getWires] {
              if {![$via isVia]} continue
              set via_y [expr {([$via yMin] + [$via yMax]) / 2}]
              if {$via_y > $y0 && $via_y < $y1 && ([$via xMin] + [$via xMax]) / 2 > $cut_x} {
                odb::dbSBox_destroy $via
                incr cut_vias
              }
            }
          }
          odb::dbSBox_destroy $box
          odb::dbSBox_create $swire [[ord::get_db_tech] findLayer Metal5] $x0 $y0 $cut_x $y1 $shape
          incr cut_stripes
        }
      }
    }
  }
  if {$cut_stripes == 0} {
    error "sram mesh: no mesh stripe over the code SRAMs"
  }
  puts "sram mesh: $cut_stripes Metal5 stripes end at the code SRAMs' west sides, $cut_vias vias with them"
  remove_mesh_stubs
}

# the stripe's pin shape at the die's east edge floats once the stripe ends at the SRAM (PSM-0069)
proc remove_mesh_stubs {} {
  set block [ord::get_db_block]
  set margin [expr {round(2.0 * [$block getDbUnitsPerMicron])}]
  set ends {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CODE_SRAM)} { lappend ends [expr {[[$inst getBBox] xMin] - $margin}] }
  }
  set removed 0
  foreach name {VSS VDD} {
    set cut {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "Metal5"} continue
        if {[$box xMax] in $ends} { lappend cut "[$box yMin],[$box yMax]" }
      }
    }
    foreach bterm [[$block findNet $name] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          if {[[$box getTechLayer] getName] ne "Metal5"} continue
          if {"[$box yMin],[$box yMax]" in $cut && [$box xMin] >= [tcl::mathfunc::min {*}$ends]} {
            odb::dbBox_destroy $box
            incr removed
          }
        }
      }
    }
  }
  puts "sram mesh: $removed pin shapes removed from the stripes' east ends"
}
