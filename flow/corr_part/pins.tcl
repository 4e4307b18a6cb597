# No bus pin lies under a TopMetal1 strap: the strap's via stacks down to the Metal1 rails would
# block the straight vertical route to its twin.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_height [expr {[$die dy] / double($dbu)}]
set core_left [expr {[$core xMin] / double($dbu)}]

set pitch $::env(PART_PIN_PITCH)
set strap_pitch [expr {$::env(PART_STRAP_PITCH) / 2.0}]
set strap_first [expr {$core_left + $::env(PART_STRAP_OFFSET)}]
set strap_clear [expr {$::env(PART_STRAP_WIDTH) / 2.0 + 1.5}]

proc bus_width {block bus} {
  set width 0
  foreach bterm [$block getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> bit]} {
      set width [expr {max($width, $bit + 1)}]
    }
  }
  if {$width == 0} {
    error "pins: no port $bus"
  }
  return $width
}

proc under_strap {x first pitch clear} {
  set offset [expr {fmod($x - $first, $pitch)}]
  if {$offset < 0} {
    set offset [expr {$offset + $pitch}]
  }
  return [expr {$offset < $clear || $offset > $pitch - $clear}]
}

# south and north twins, in the west feedthrough column, alternating Metal2 and Metal4
set twins {
  smp_in smp_out
  code_in code_out
  ctl_in ctl_out
  phase_in phase_out
  dump_out dump_in
  peak_out peak_in
  rd_out rd_in
}

set x $::env(PART_PIN_X0)
set slot 0
foreach {south north} $twins {
  set width [bus_width $block $south]
  if {[bus_width $block $north] != $width} {
    error "pins: $south and $north differ in width"
  }
  for {set bit 0} {$bit < $width} {incr bit} {
    while {[under_strap $x $strap_first $strap_pitch $strap_clear]} {
      set x [expr {$x + $pitch}]
    }
    set layer [expr {$slot % 2 ? "Metal4" : "Metal2"}]
    place_pin -pin_name "$south\[$bit\]" -layer $layer -location [list $x 0.5] -pin_size {0.2 1.0}
    place_pin -pin_name "$north\[$bit\]" -layer $layer -location [list $x [expr {$die_height - 0.5}]] -pin_size {0.2 1.0}
    set x [expr {$x + $pitch}]
    incr slot
  }
}
puts "pins: feedthrough column from $::env(PART_PIN_X0) to [format %.2f $x] um, $slot pins on each edge"

# west edge, clk in the middle
set west {scan_in[0] scan_in[1] scan_en test_mode rst_n clk part_index[0] part_index[1] scan_out[0] scan_out[1]}
set y [expr {round($die_height / 2.0 / 0.42) * 0.42 - 5 * 2.52}]
foreach name $west {
  place_pin -pin_name $name -layer Metal3 -location [list 0.5 $y] -pin_size {1.0 0.2}
  set y [expr {$y + 2.52}]
}
