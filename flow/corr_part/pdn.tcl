# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps, the TopMetal1 straps being the partition's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
set strap_spacing [expr {$::env(PART_STRAP_PITCH) / 2.0 - $::env(PART_STRAP_WIDTH)}]
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PART_STRAP_WIDTH) -spacing $strap_spacing \
  -pitch $::env(PART_STRAP_PITCH) -offset $::env(PART_STRAP_OFFSET) -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Metal5 mesh
# The stripes run parallel to the Metal1 rails, so they form a grid of their own: pdngen's channel
# repair fails on them inside the core grid. Each stripe lies centred on a rail of its own net
# (VSS first, 3.78 um apart), so that the rail-to-TopMetal1 via stacks never pass through a stripe
# of the other net.
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set first_row {}
foreach row [$block getRows] {
  if {$first_row eq {} || [[$row getBBox] yMin] < [[$first_row getBBox] yMin]} {
    set first_row $row
  }
}
set row_bottom [[$first_row getBBox] yMin]
set vss_rail [expr {$row_bottom + ([$first_row getOrient] eq "R0" ? 0 : 3780)}]
set mesh_offset [expr {($vss_rail - $core_bottom) / 1000.0 + 2 * 3.78}]
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 1.6 -spacing 2.18 -pitch 30.24 -offset $mesh_offset
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# SRAM supply pins run upright on Metal4 under the mesh
define_pdn_grid -name sram -macro -cells $::env(PART_SRAM) -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}
