# Hooks are sourced inside procs, so the floorplan numbers (in microns) live in a global array.

proc snap_up {value grid} {
  return [expr {round(ceil($value / $grid - 1e-6) * $grid * 1000) / 1000.0}]
}

proc snap_down {value grid} {
  return [expr {round(floor($value / $grid + 1e-6) * $grid * 1000) / 1000.0}]
}

set ::plan(site) 0.48
set ::plan(row) 3.78

# partition outline, from the hardened block's view
set part_master [[ord::get_db] findMaster corr_part]
if {$part_master eq "NULL"} {
  error "corr_part has no LEF in this session"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set ::plan(part_width) [expr {[$part_master getWidth] / double($dbu)}]
set ::plan(part_height) [expr {[$part_master getHeight] / double($dbu)}]

# Partitions sit on whole sites and on the Metal3 track grid, so that their pins fall on the top's
# tracks. Their pitch is the partition's height and TOP_CHANNEL on that grid, and P0 sits
# TOP_PART_LIFT above the strip's top row. Both are chosen so that each channel's facing pins lie
# within one 7.2 um global-routing cell: a gcell edge across a channel has no capacity, since the
# partitions block both sides, and the router then took every bus around over the partitions.
set ::plan(part_x) [snap_up $::env(TOP_SERVICE_WIDTH) $::plan(site)]
set ::plan(strip_height) [snap_up [expr {$::env(TOP_STRIP_ROWS) * $::plan(row)}] 0.005]
set ::plan(part_pitch) [snap_up [expr {$::plan(part_height) + $::env(TOP_CHANNEL)}] 0.42]
for {set k 0} {$k < 4} {incr k} {
  set ::plan(part_y,$k) [snap_up [expr {$::plan(strip_height) + $::env(TOP_PART_LIFT) + $k * $::plan(part_pitch)}] 0.005]
}

# The channel north of P3 holds TOP_NORTH_ROWS whole rows for the ties of P3's north inputs.
set ::plan(die_width) [snap_up [expr {$::plan(part_x) + $::plan(part_width) + $::env(TOP_EAST_MARGIN)}] $::plan(site)]
set ::plan(part_top) [expr {$::plan(part_y,3) + $::plan(part_height)}]
set ::plan(die_height) [snap_up [expr {[snap_up $::plan(part_top) $::plan(row)] + $::env(TOP_NORTH_ROWS) * $::plan(row)}] 0.005]

# TopMetal2 straps, twelve pairs to a partition pitch so that every partition sees the same
# crossings, VSS then VDD, with the first VSS strap 10 um above the strip
set ::plan(strap_width) 5.0
set ::plan(strap_pitch) [expr {$::plan(part_pitch) / 12.0}]
set ::plan(strap_offset) [snap_down [expr {fmod($::plan(strip_height) + 10.0, $::plan(strap_pitch))}] 0.01]

# code SRAMs, east-aligned with the partitions and stacked about the middle of the strip
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set ::plan(sram_width) [expr {[$sram_master getWidth] / double($dbu)}]
set ::plan(sram_height) [expr {[$sram_master getHeight] / double($dbu)}]
set ::plan(sram_x) [snap_down [expr {$::plan(part_x) + $::plan(part_width) - $::plan(sram_width)}] $::plan(site)]
set middle [expr {$::plan(strip_height) / 2.0}]
set ::plan(sram_low_y) [snap_down [expr {$middle - $::env(TOP_SRAM_GAP) / 2.0 - $::plan(sram_height)}] $::plan(row)]
set ::plan(sram_high_y) [snap_up [expr {$middle + $::env(TOP_SRAM_GAP) / 2.0}] $::plan(row)]
