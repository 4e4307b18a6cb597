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

# Partitions sit on whole sites and one Metal3 track above a row boundary, so that their pins
# fall on the top's tracks and the rails of the rows beneath them stay clear of their outline.
# Their pitch is whole rows, so every channel holds the same rows.
set ::plan(part_x) [snap_up $::env(TOP_SERVICE_WIDTH) $::plan(site)]
set ::plan(strip_height) [snap_up [expr {$::env(TOP_STRIP_ROWS) * $::plan(row)}] 0.005]
set ::plan(part_pitch) [snap_up [expr {$::plan(part_height) + $::env(TOP_CHANNEL)}] $::plan(row)]
for {set k 0} {$k < 4} {incr k} {
  set ::plan(part_y,$k) [snap_up [expr {$::plan(strip_height) + $k * $::plan(part_pitch) + 0.42}] 0.005]
}

set ::plan(die_width) [snap_up [expr {$::plan(part_x) + $::plan(part_width) + $::env(TOP_EAST_MARGIN)}] $::plan(site)]
set ::plan(die_height) [snap_up [expr {$::plan(strip_height) + 4 * $::plan(part_pitch)}] 0.005]

# code SRAMs, east-aligned with the partitions and stacked about the middle of the strip
set sram_master [[ord::get_db] findMaster RM_IHPSG13_1P_256x64_c2_bm_bist]
set ::plan(sram_width) [expr {[$sram_master getWidth] / double($dbu)}]
set ::plan(sram_height) [expr {[$sram_master getHeight] / double($dbu)}]
set ::plan(sram_x) [snap_down [expr {$::plan(part_x) + $::plan(part_width) - $::plan(sram_width)}] $::plan(site)]
set middle [expr {$::plan(strip_height) / 2.0}]
set ::plan(sram_low_y) [snap_down [expr {$middle - $::env(TOP_SRAM_GAP) / 2.0 - $::plan(sram_height)}] $::plan(row)]
set ::plan(sram_high_y) [snap_up [expr {$middle + $::env(TOP_SRAM_GAP) / 2.0}] $::plan(row)]
