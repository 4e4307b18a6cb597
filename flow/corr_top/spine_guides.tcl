# The router's clock layer range covers every trunk of the tree, and narrowed to Metal5 and
# TopMetal1 it overflowed there. The spine alone is given guides on TopMetal1 up the service
# channel, with a stack of every layer at each of its pins, where its 3.9 mm cost 50 ohm
# instead of the kilohms of the Metal2 or Metal4 route that the router chose.
set block [ord::get_db_block]
set spine [$block findNet clock_spine]
if {$spine eq "NULL"} {
  error "spine guides: no net clock_spine"
}
set grid [$block getGCellGrid]
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set tech [ord::get_db_tech]

proc gcell_span {lines value} {
  set index [expr {[lsearch -integer -sorted -bisect $lines $value]}]
  return [list [lindex $lines $index] [lindex $lines [expr {$index + 1}]]]
}

set layers {}
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  lappend layers [$tech findLayer $name]
}
set metal5 [lindex $layers 4]
set topmetal1 [lindex $layers 5]

foreach guide [$spine getGuides] {
  odb::dbGuide_destroy $guide
}

# trunk column, where the taps' inputs lie
set trunk_x {}
set rows {}
foreach iterm [$spine getITerms] {
  lassign [$iterm getAvgXY] found x y
  lassign [gcell_span $grid_x $x] left right
  lassign [gcell_span $grid_y $y] bottom top
  lappend rows [list $bottom $top]
  if {[$iterm isInputSignal]} { set trunk_x [list $left $right] }
  for {set index 0} {$index < 5} {incr index} {
    odb::dbGuide_create $spine [lindex $layers $index] [lindex $layers [expr {$index + 1}]] \
      [odb::new_Rect $left $bottom $right $top] 0
  }
  odb::dbGuide_create $spine $topmetal1 $topmetal1 [odb::new_Rect $left $bottom $right $top] 0
  set pins([$iterm getInst]) [list $left $right $bottom $top]
}
lassign $trunk_x trunk_left trunk_right
# The nearest TopMetal1 track may lie just east of the taps' column, so the trunk spans both.
set trunk_right [lindex $grid_x [expr {[lsearch -integer -sorted $grid_x $trunk_right] + 1}]]
foreach {inst box} [array get pins] {
  lassign $box left right bottom top
  set west [expr {min($left, $trunk_left)}]
  set east [expr {max($right, $trunk_right)}]
  odb::dbGuide_create $spine $metal5 $topmetal1 [odb::new_Rect $west $bottom $east $top] 0
  odb::dbGuide_create $spine $topmetal1 $topmetal1 [odb::new_Rect $trunk_left $bottom $trunk_right $top] 0
}
set low [tcl::mathfunc::min {*}[lmap row $rows { lindex $row 0 }]]
set high [tcl::mathfunc::max {*}[lmap row $rows { lindex $row 1 }]]
odb::dbGuide_create $spine $topmetal1 $topmetal1 [odb::new_Rect $trunk_left $low $trunk_right $high] 0
puts "spine guides: TopMetal1 from y [expr {$low / 1000.0}] to [expr {$high / 1000.0}] in column x [expr {$trunk_left / 1000.0}]"
