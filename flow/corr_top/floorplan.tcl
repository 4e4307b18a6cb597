source $::env(TOP_FLOW_DIR)/plan.tcl

# The core is the whole die: the service channel and the channels hold rows up to the edges.
set ::env(DIE_AREA) [list 0 0 $::plan(die_width) $::plan(die_height)]
set ::env(CORE_AREA) $::env(DIE_AREA)
puts [format "floorplan: die %.2f x %.2f, strip %.2f, partitions %.2f x %.2f at a pitch of %.2f" \
  $::plan(die_width) $::plan(die_height) $::plan(strip_height) $::plan(part_width) $::plan(part_height) $::plan(part_pitch)]
