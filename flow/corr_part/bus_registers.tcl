# Every bus register is placed beside its pins and set FIRM before global placement, so that
# placement, timing repair, the clock tree and the ECO build around it and never move it. An
# entry register sits by its input pin. A register that drives an output pin, directly or
# through the merge, sits by that pin unless it is an entry register, whose far output is the
# feedthrough across the partition.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pad [expr {round($::env(PART_BUS_REGISTER_PAD) * $dbu)}]

proc is_repeater {inst} {
  return [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$master findMTerm D] ne "NULL"}]
}

proc signal_inputs {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc signal_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# loads of a net past any repeaters
proc loads_beyond {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater $inst]} {
      set output [signal_output $inst]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[loads_beyond [$output getNet]]
      }
    } else {
      lappend found $iterm
    }
  }
  return $found
}

# driver of a net behind any repeaters
proc driver_behind {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_repeater [$driver getInst]]} {
      return $driver
    }
    set inputs [signal_inputs [$driver getInst]]
    if {![llength $inputs]} {
      return NULL
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# registers behind an output, through at most the two gates of a merge (dump_out is an a21oi
# on a nor2)
proc registers_behind {net depth} {
  set driver [driver_behind $net]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[is_register $inst]} {
    return [list $inst]
  }
  if {$depth == 0 || [llength [signal_inputs $inst]] == 0} {
    return {}
  }
  set found {}
  foreach iterm [signal_inputs $inst] {
    lappend found {*}[registers_behind [$iterm getNet] [expr {$depth - 1}]]
  }
  return $found
}

# bus pins, every signal pin on the south or north edge
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getNet] eq "NULL"} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box yMin] == [$die yMin]} {
    set edge south
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } else {
    continue
  }
  lappend pins [list $bterm $edge [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# registers and the pins they serve
set entry [dict create]
set served [dict create]
foreach pin $pins {
  lassign $pin bterm edge x
  if {[$bterm getIoType] ne "INPUT"} {
    continue
  }
  set registers {}
  foreach iterm [loads_beyond [$bterm getNet]] {
    if {[[$iterm getMTerm] getName] eq "D" && [is_register [$iterm getInst]]} {
      lappend registers [$iterm getInst]
    }
  }
  if {[llength $registers] != 1} {
    error "bus registers: [$bterm getName] reaches [llength $registers] registers, 1 expected"
  }
  set inst [lindex $registers 0]
  dict set entry [$inst getName] 1
  dict lappend served [$inst getName] [list $edge $x entry [$bterm getName]]
}

set constant 0
foreach pin $pins {
  lassign $pin bterm edge x
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set driver [driver_behind [$bterm getNet]]
  if {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    incr constant
    continue
  }
  set registers [lsort -unique [registers_behind [$bterm getNet] 2]]
  if {![llength $registers]} {
    error "bus registers: no register within two gates of [$bterm getName]"
  }
  foreach inst $registers {
    if {![dict exists $entry [$inst getName]]} {
      dict lappend served [$inst getName] [list $edge $x output [$bterm getName]]
    }
  }
}

# free room by row: the row extent less the macros and blockages
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list $row [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
}
set rows [lsort -integer -index 1 $rows]
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    set box [$inst getBBox]
    lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set taken [dict create]
foreach entry_row $rows {
  lassign $entry_row row y0 y1
  set spans {}
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 && $by1 > $y0} {
      lappend spans [list $bx0 $bx1]
    }
  }
  dict set taken $y0 $spans
}

proc fits {spans x0 x1 pad} {
  foreach span $spans {
    lassign $span s0 s1
    if {$x0 - $pad < $s1 && $x1 + $pad > $s0} {
      return 0
    }
  }
  return 1
}

# nearest free place of a row to a target x, or {} when the row is full
proc place_in_row {spans row_x0 row_x1 site width target pad} {
  set candidates [list [expr {min(max($target, $row_x0), $row_x1 - $width)}]]
  foreach span $spans {
    lassign $span s0 s1
    lappend candidates [expr {$s1 + $pad}] [expr {$s0 - $pad - $width}]
  }
  set best {}
  foreach x $candidates {
    set offset [expr {$x - $row_x0}]
    foreach snapped [list [expr {$row_x0 + ($offset / $site) * $site}] [expr {$row_x0 + (($offset + $site - 1) / $site) * $site}]] {
      if {$snapped < $row_x0 || $snapped + $width > $row_x1 || ![fits $spans $snapped [expr {$snapped + $width}] $pad]} {
        continue
      }
      if {$best eq "" || abs($snapped - $target) < abs($best - $target)} {
        set best $snapped
      }
    }
  }
  return $best
}

# nearest free place to x target over candidate rows, each {rise entry_row} in order of rise; the
# cost is the rise plus the offset in x
proc nearest_slot {candidates taken width target pad} {
  set best {}
  foreach candidate $candidates {
    lassign $candidate rise entry_row
    lassign $entry_row row y0 y1 row_x0 row_x1
    if {$best ne "" && $rise >= [lindex $best 0]} {
      break
    }
    set site [[$row getSite] getWidth]
    set x [place_in_row [dict get $taken $y0] $row_x0 $row_x1 $site $width [expr {$target - $width / 2}] $pad]
    if {$x eq ""} {
      continue
    }
    set cost [expr {$rise + abs($x + $width / 2 - $target)}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $row $x $y0]
    }
  }
  return $best
}

# A diode beside each input pin, fixed before the registers so that it lies at the pin. Placed in
# the room that the registers leave, the bus pins' diodes lay 20 to 60 um from their pins.
source [file join [file dirname [file dirname [info script]]] common diodes.tcl]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diode_width [$diode_master getWidth]
set diodes 0
foreach bterm [$block getBTerms] {
  if {![diode_input $bterm]} {
    continue
  }
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates [lsort -integer -index 0 [lmap entry_row $rows {
    list [expr {abs(([lindex $entry_row 1] + [lindex $entry_row 2]) / 2 - $pin_y)}] $entry_row
  }]]
  set best [nearest_slot $candidates $taken $diode_width $pin_x 0]
  if {$best eq ""} {
    error "diodes: no room beside [$bterm getName]"
  }
  lassign $best cost row x y
  set diode [add_diode $net $x $y input_diode [$bterm getName]]
  $diode setOrient [$row getOrient]
  $diode setLocation $x $y
  $diode setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $diode_width}]]
  incr diodes
}
puts "diodes: $diodes input pins with a diode beside them"

# greedy, west to east, each register to the free place nearest its pins
set order {}
dict for {name uses} $served {
  set edges [lsort -unique [lmap use $uses {lindex $use 0}]]
  if {[llength $edges] != 1} {
    error "bus registers: $name serves pins on both edges"
  }
  set sum 0
  foreach use $uses {
    incr sum [lindex $use 1]
  }
  lappend order [list $name [lindex $edges 0] [expr {$sum / [llength $uses]}] [lindex $uses 0 2]]
}
set order [lsort -integer -index 2 $order]

set placed 0
set farthest [dict create]
foreach item $order {
  lassign $item name edge target role
  set inst [$block findInst $name]
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set candidates {}
  foreach entry_row [expr {$edge eq "south" ? $rows : [lreverse $rows]}] {
    lassign $entry_row row y0 y1
    lappend candidates [list [expr {$edge eq "south" ? $y0 - [$die yMin] : [$die yMax] - $y1}] $entry_row]
  }
  set best [nearest_slot $candidates $taken $width $target $pad]
  if {$best eq ""} {
    error "bus registers: no room for $name"
  }
  lassign $best cost row x y
  $inst setOrient [$row getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  dict lappend taken $y [list $x [expr {$x + $width}]]
  incr placed
  set key "$edge $role"
  if {![dict exists $farthest $key] || $cost > [dict get $farthest $key]} {
    dict set farthest $key $cost
  }
}

puts "bus registers: $placed placed and fixed, $constant constant outputs left out"
dict for {key cost} $farthest {
  puts [format "bus registers: %s, farthest %.1f um from its pins" $key [expr {$cost / double($dbu)}]]
}
