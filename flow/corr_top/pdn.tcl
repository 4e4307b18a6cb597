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
# TopMetal1 runs in pairs at about the partitions' pitch, the first in the service channel and the
# last in the east margin. Stripes stop short of the partitions, so the channels between them are
# fed from those two edge pairs and from the stubs in between.
set edge 3.0
set pair_width 6.6
set topmetal1_count [expr {round(($::plan(die_width) - 2 * $edge) / 75.6)}]
set topmetal1_pitch [snap_down [expr {($::plan(die_width) - 2 * $edge - $pair_width) / $topmetal1_count}] $::plan(site)]

# TopMetal2 repeats twelve times per partition pitch, so that every partition gets the same straps,
# and one pair lies over every channel, where it feeds the TopMetal1 stubs.
set strap_width 5.0
set strap_pitch [expr {$::plan(part_pitch) / 12.0}]
set channel_middle [expr {$::plan(part_y,0) + ($::plan(part_height) + $::plan(part_pitch)) / 2.0}]
set strap_offset [expr {fmod($channel_middle - $strap_width, $strap_pitch)}]

define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch $topmetal1_pitch -offset $edge -extend_to_boundary
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_width -pitch $strap_pitch \
  -offset [snap_down $strap_offset 0.01] -extend_to_boundary
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# Metal5 mesh
# The stripes run along the rails, so they form a grid of their own. Each lies centred on a rail
# of its own net, with VSS below VDD, so that no rail-to-TopMetal1 via stack passes through the
# other net. Four rows apart, every channel holds a pair clear of both partitions.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round($::plan(row) * $dbu)}]
set lowest ""
foreach row [$block getRows] {
  if {$lowest eq "" || [[$row getBBox] yMin] < [[$lowest getBBox] yMin]} { set lowest $row }
}
set first_vss_line [expr {[[$lowest getBBox] yMin] / $row_height + ([$lowest getOrient] eq "R0" ? 0 : 1)}]
set mesh_line ""
foreach candidate [list $first_vss_line [expr {$first_vss_line + 2}]] {
  set fits 1
  for {set k 0} {$k < 4} {incr k} {
    set bottom [expr {int(ceil(($::plan(part_y,$k) + $::plan(part_height) + 1.0) / $::plan(row)))}]
    set top [expr {round(($::plan(part_y,$k) + $::plan(part_pitch)) / $::plan(row)) - 2}]
    set line [expr {$bottom + ($candidate - $bottom) % 4}]
    if {$line > $top} { set fits 0 }
  }
  if {$fits} { set mesh_line $candidate; break }
}
if {$mesh_line eq ""} {
  error "no Metal5 offset gives every channel a supply pair"
}
define_pdn_grid -name mesh -voltage_domains CORE
add_pdn_stripe -grid mesh -layer Metal5 -width 1.6 -spacing 2.18 -pitch [expr {4 * $::plan(row)}] \
  -offset [expr {($mesh_line % 4) * $::plan(row)}] -starts_with GROUND
add_pdn_connect -grid mesh -layers {Metal5 TopMetal1}

# code SRAMs, whose supply pins run upright on Metal4 under the mesh
define_pdn_grid -name code_sram -macro -cells RM_IHPSG13_1P_256x64_c2_bm_bist -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid code_sram -layers {Metal4 Metal5}

# partitions, joined from the straps to their own TopMetal1 stripes
define_pdn_grid -name partition -macro -cells corr_part -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
