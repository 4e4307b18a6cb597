source $::env(TOP_FLOW_DIR)/plan.tcl

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, TopMetal1 and the straps
# TopMetal1 runs in pairs at about the partitions' own stripe pitch, the first 1 um from the west
# edge, where it feeds the service channel's rows. Stripes stop short of the partitions. The
# offset is the first stripe's centre.
set edge 1.0
set pair_width 6.6
set topmetal1_count [expr {round(($::plan(die_width) - 2 * $edge) / 75.6)}]
set topmetal1_pitch [snap_down [expr {($::plan(die_width) - 2 * $edge - $pair_width) / $topmetal1_count}] $::plan(site)]

# No TopMetal2 strap lies over the channel north of P3, so the stripes' ends there would float.
# TopMetal1 is kept out of it while pdngen runs (after_pdn.tcl takes the obstruction away), and its
# rows are fed through their rails from the service channel's pair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::north_keepout [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer TopMetal1] \
  [expr {round(($::plan(part_x) - 1.44) * $dbu)}] [expr {round($::plan(part_top) * $dbu)}] \
  [expr {round($::plan(die_width) * $dbu)}] [expr {round($::plan(die_height) * $dbu)}]]

# The service channel's pair drops a via stack to every rail, which takes nine of its 29 vertical
# tracks on Metal2 to Metal5. At the channel's foot, where the service nets leave the strip, global
# routing overflowed there, so the pair is joined to no rail in the strip's top 15 rows, whose
# rails reach the strip's next pair and its mesh instead. The strip's top rail keeps its stack,
# since it is fed from here alone (rows.tcl).
set ::foot_keepouts {}
foreach layer {Metal2 Metal3 Metal4} {
  lappend ::foot_keepouts [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [expr {round(($edge - 0.1) * $dbu)}] [expr {round(($::plan(strip_height) - 15 * $::plan(row)) * $dbu)}] \
    [expr {round(($edge + $pair_width + 0.1) * $dbu)}] [expr {round(($::plan(strip_height) - 0.5) * $dbu)}]]
}

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch $topmetal1_pitch -offset [expr {$edge + 1.1}] \
  -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $::plan(strap_width) -spacing $::plan(strap_width) \
  -pitch $::plan(strap_pitch) -offset $::plan(strap_offset) -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Metal5 mesh
# The stripes run along the rails, so they form a grid of their own. Each lies centred on a rail
# of its own net, with VSS below VDD, so that no rail-to-TopMetal1 via stack passes through the
# other net.
set row_height [expr {round($::plan(row) * $dbu)}]
set lowest ""
foreach row [$block getRows] {
  if {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $row }
}
set mesh_line [expr {[[$lowest getBBox] yMin] / $row_height + ([$lowest getOrient] eq "R0" ? 0 : 1)}]
# the first pair sits a whole pitch in rather than on the die's south edge, which it would overhang
set mesh_offset [expr {($mesh_line % 4) * $::plan(row)}]
if {$mesh_offset < 1.0} {
  set mesh_offset [expr {$mesh_offset + 4 * $::plan(row)}]
}
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 1.6 -spacing 2.18 -pitch [expr {4 * $::plan(row)}] \
  -offset $mesh_offset -starts_with GROUND
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# code SRAMs, whose supply pins run upright on Metal4 under the mesh
define_pdn_grid -name code_sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid code_sram -layers {Metal4 Metal5}

# partitions, joined from the straps to their own TopMetal1 stripes
define_pdn_grid -name partition -macro -cells corr_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

