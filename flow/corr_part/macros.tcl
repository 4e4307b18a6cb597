set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set keepout [expr {round($::env(PART_MACRO_KEEPOUT) * $dbu)}]

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART_SRAM)} {
    lappend srams $inst
  }
}
if {[llength $srams] != 2} {
  error "macros: expected 2 instances of $::env(PART_SRAM), found [llength $srams]"
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]

# row extent, so that the SRAMs sit on the edges of the placeable area
set rows_left 1e12
set rows_bottom 1e12
set rows_right -1e12
set rows_top -1e12
foreach row [$block getRows] {
  set box [$row getBBox]
  set rows_left [expr {min($rows_left, [$box xMin])}]
  set rows_bottom [expr {min($rows_bottom, [$box yMin])}]
  set rows_right [expr {max($rows_right, [$box xMax])}]
  set rows_top [expr {max($rows_top, [$box yMax])}]
}
set site [expr {round(0.48 * $dbu)}]

# east-aligned, south and north, with a keep-out on the pin side and the west side
# The SRAM's pins lie on its bottom edge in R0, so the south one is mirrored to face the logic.
foreach inst $srams side {south north} {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set x [expr {$rows_left + (($rows_right - $width - $rows_left) / $site) * $site}]
  if {$side eq "south"} {
    set orient MX
    set y $rows_bottom
    set blockage [list [expr {$x - $keepout}] $rows_bottom $rows_right [expr {$y + $height + $keepout}]]
  } else {
    set orient R0
    set y [expr {$rows_top - $height}]
    set blockage [list [expr {$x - $keepout}] [expr {$y - $keepout}] $rows_right $rows_top]
  }
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBlockage_create $block {*}$blockage
  puts "macros: [$inst getName] at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) $orient, $side edge"
}
