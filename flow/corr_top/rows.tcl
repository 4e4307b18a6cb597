# Rows keep a micron from the macros at the sides and just clear them above and below, so that
# no rail reaches into a macro while every channel keeps five rows.
cut_rows -halo_width_x 1.0 -halo_width_y 0.3

# Beside the code SRAMs a micron is too little: the wells of the cells there came 1.8 um or less
# from the SRAMs' NWell and nBuLay (NW.b1, NBL.c, NBL.d on the first routed top, at both SRAMs'
# west and east sides). Rows beside them stop TOP_SRAM_SIDE_GAP from the SRAM instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gap [expr {round($::env(TOP_SRAM_SIDE_GAP) * $dbu)}]
set trimmed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(CODE_SRAM)} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] - $gap}]
  set east [expr {[$box xMax] + $gap}]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r yMax] <= [$box yMin] || [$r yMin] >= [$box yMax]} continue
    if {[$r xMax] <= $west || [$r xMin] >= $east} continue
    set site [$row getSite]
    set width [$site getWidth]
    lassign [$row getOrigin] x y
    set name [$row getName]
    set orient [$row getOrient]
    set count [$row getSiteCount]
    odb::dbRow_destroy $row
    # the part west of the SRAM, and the part east of it, on the row's own site grid
    set west_sites [expr {($west - $x) / $width}]
    if {$west_sites > 0} {
      odb::dbRow_create $block ${name}_w $site $x $y $orient HORIZONTAL [expr {min($west_sites, $count)}] $width
    }
    set east_first [expr {($east - $x + $width - 1) / $width}]
    if {$east_first < $count} {
      odb::dbRow_create $block ${name}_e $site [expr {$x + $east_first * $width}] $y $orient HORIZONTAL \
        [expr {$count - $east_first}] $width
    }
    incr trimmed
  }
}
puts "rows: $trimmed rows trimmed to $::env(TOP_SRAM_SIDE_GAP) um beside the code SRAMs"
