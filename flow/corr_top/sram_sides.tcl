# Rows beside the code SRAMs' west and east sides stop TOP_SRAM_SIDE_GAP um from the SRAM. The
# floorplan's rows stop 1 um from it (rows.tcl), and the wells of the cells there came within
# 1.2 um of the SRAM's NWell and nBuLay: NW.b1 (1.8 um), NBL.d (2.2 um) and NBL.c (3.2 um) on the
# second routed top. Trimming the rows at the floorplan moved placement, and the four runs that
# did it overflowed global routing at these SRAMs' west ends, so the top's ECO trims them on the
# routed database: the spacers in the strip go, and the cells there are legalized outside it and
# their nets routed again. West of the SRAMs the cells fill 70 to 80% of the rows, and in a first
# try, with only the strip's cells free, the legalizer found room for the wide scan flops up to
# 282 um away; the cells in a band of band_um beside the strip are therefore placed again too.
# Sourced by eco_edits.tcl, after eco.tcl has recorded the placement (before_insts) and indexed
# the spacers.
proc trim_rows_beside_code_srams {gap_um band_um} {
  global block dbu before_insts
  set gap [expr {round($gap_um * $dbu)}]
  set band [expr {round($band_um * $dbu)}]
  set zones {}
  set bands {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(CODE_SRAM)} continue
    set box [$inst getBBox]
    lappend zones [list [expr {[$box xMin] - $gap}] [$box yMin] [$box xMin] [$box yMax]]
    lappend zones [list [$box xMax] [$box yMin] [expr {[$box xMax] + $gap}] [$box yMax]]
    lappend bands [list [expr {[$box xMin] - $gap - $band}] [$box yMin] [expr {[$box xMin] - $gap}] [$box yMax]]
    lappend bands [list [expr {[$box xMax] + $gap}] [$box yMin] [expr {[$box xMax] + $gap + $band}] [$box yMax]]
  }
  if {![llength $zones]} {
    error "sram sides: no instance of $::env(CODE_SRAM)"
  }
  # rows: the parts on either side of each zone stay, on the row's own site grid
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
