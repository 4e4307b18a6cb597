# Rows beside the code SRAMs' west and east sides stop TOP_SRAM_SIDE_GAP um from the SRAM, since
# the wells of cells 1 um from it came within 1.2 um of the SRAM's NWell and nBuLay (NW.b1 1.8 um,
# NBL.d 2.2 um, NBL.c 3.2 um). The floorplan trims them (rows.tcl). The top's ECO trims them again
# on its database, which finds nothing to do on a floorplan that did: where it does, the spacers
# there go, and the cells there and in a band of band_um beside them are legalized again, because
# the wide scan flops otherwise find room only far away.
proc code_sram_sides {gap} {
  set block [ord::get_db_block]
  set zones {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CODE_SRAM)} continue
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
  }
  if {![llength $zones]} {
    error "sram sides: no instance of $::env(CODE_SRAM)"
  }
  return $zones
}

# the parts of a row on either side of each zone stay, on the row's own site grid
proc trim_rows {zones} {
  set block [ord::get_db_block]
  set trimmed 0
  foreach zone $zones {
    lassign $zone zx0 zy0 zx1 zy1
    foreach row [$block getRows] {
      set r [$row getBBox]
      if {[$r yMax] <= $zy0 || [$r yMin] >= $zy1 || [$r xMax] <= $zx0 || [$r xMin] >= $zx1} continue
      set site [$row getSite]
      set width [$site getWidth]
      lassign [$row getOrigin] x y
      set name [$row getName]
      set orient [$row getOrient]
      set count [$row getSiteCount]
      odb::dbRow_destroy $row
      set west_sites [expr {min(($zx0 - $x) / $width, $count)}]
      if {$west_sites > 0} {
        odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL $west_sites $width
      }
      set east_first [expr {($zx1 - $x + $width - 1) / $width}]
      if {$east_first < $count} {
        odb::dbRow_create $block ${name}_e $site [expr {$x + $east_first * $width}] $y $orient HORIZONTAL \
          [expr {$count - $east_first}] $width
      }
      incr trimmed
    }
  }
  return $trimmed
}

proc trim_rows_beside_code_srams {gap_um band_um} {
  global block dbu before_insts
  set gap [expr {round($gap_um * $dbu)}]
  set band [expr {round($band_um * $dbu)}]
  set zones [code_sram_sides $gap]
  set bands {}
  foreach {west east} $zones {
    lassign $west zx0 zy0 zx1 zy1
    lappend bands [list [expr {$zx0 - $band}] $zy0 $zx0 $zy1]
    lassign $east zx0 zy0 zx1 zy1
    lappend bands [list $zx1 $zy0 [expr {$zx1 + $band}] $zy1]
  }
  set trimmed [trim_rows $zones]
  # cells in the zones: spacers go, the others are placed again, and so are those in the bands
  set removed 0
  set moved 0
  set freed 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue
    set box [$inst getBBox]
    set where ""
    foreach zone $zones {
      lassign $zone zx0 zy0 zx1 zy1
      if {[$box xMax] > $zx0 && [$box xMin] < $zx1 && [$box yMax] > $zy0 && [$box yMin] < $zy1} {
        set where zone
        break
      }
    }
    if {$where eq ""} {
      foreach area $bands {
        lassign $area zx0 zy0 zx1 zy1
        if {[$box xMax] > $zx0 && [$box xMin] < $zx1 && [$box yMax] > $zy0 && [$box yMin] < $zy1} {
          set where band
          break
        }
      }
    }
    if {$where eq ""} continue
    if {[$master getType] eq "CORE_SPACER"} {
      if {$where eq "zone"} {
        odb::dbInst_destroy $inst
        incr removed
      }
      continue
    }
    dict unset before_insts [$inst getName]
    incr [expr {$where eq "zone" ? "moved" : "freed"}]
  }
  index_spacers
  puts "sram sides: $trimmed rows trimmed to $gap_um um beside the code SRAMs, $removed spacers removed,\
    $moved cells moved out and $freed beside them placed again"
  return $moved
}
