# The code SRAMs' LEF obstructs Metal1 to Metal3 over the whole macro but not Metal4, where the
# supply pins VDD!, VDDARRAY! and VSS! run the full height, 2.81 wide about 5.2 apart. Detailed
# routing counted the room between those pins as free: on release 1.1's top, 171 of the 176
# violations at its 5th iteration lay over a code SRAM, 69 of them on Metal4, and so did all 21
# left at its 30th, 10 on Metal4, shorts and spacing against those supply pins. From global
# routing to the ECO's last detailed routing, Metal4 is obstructed over each code SRAM's outline,
# so that signals cross an SRAM on Metal5 and TopMetal1 only. Alone it did not lower the count
# (980 violations at the 5th iteration on the top of b85e0d3, against 818 without it), since the
# same nets then ran into the obstruction; with TopMetal1 closed above the SRAMs' middle for global
# routing (topmetal1_columns.tcl) detailed routing reached 0 violations. The obstructions go again
# before the final report writes the layout (eco_release.tcl).
source $::env(TOP_FLOW_DIR)/clock_bands.tcl

proc sram_metal4_keepouts {} {
  set boxes [code_sram_boxes]
  set found {}
  foreach obstruction [[ord::get_db_block] getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "Metal4"
        && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] in $boxes} {
      lappend found $obstruction
    }
  }
  return $found
}

proc add_sram_metal4_keepouts {} {
  if {[llength [sram_metal4_keepouts]]} {
    error "sram_metal4: the database already holds Metal4 obstructions over the code SRAMs"
  }
  set block [ord::get_db_block]
  set metal4 [[ord::get_db_tech] findLayer Metal4]
  foreach box [code_sram_boxes] {
    odb::dbObstruction_create $block $metal4 {*}$box
  }
  puts "sram_metal4: Metal4 obstructed over [llength [sram_metal4_keepouts]] code SRAMs"
}

proc remove_sram_metal4_keepouts {} {
  set keepouts [sram_metal4_keepouts]
  if {[llength $keepouts] != 2} {
    error "sram_metal4: [llength $keepouts] Metal4 obstructions over the code SRAMs found, 2 expected"
  }
  foreach obstruction $keepouts {
    odb::dbObstruction_destroy $obstruction
  }
  puts "sram_metal4: Metal4 obstructions over the code SRAMs removed"
}
