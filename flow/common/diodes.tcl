# Antenna diodes beside pins, placed before global routing and legalized by the caller. The antenna
# check of either level sees no wire inside the partition's view, nor the share of the limit that an
# SRAM's own wire takes (up to 41%), so gates behind such pins get a diode that their lowest metal reaches.

proc tie_driven {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# pin is the full name of the pin that the diode stands beside, kept as a property so that a later
# buffer in front of that pin can take the diode with it
proc add_diode {net x y prefix pin} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  set name "${prefix}_[incr ::diode_count]"
  while {[$block findInst $name] ne "NULL"} {
    set name "${prefix}_[incr ::diode_count]"
  }
  set cell [odb::dbInst_create $block $master $name]
  $cell setLocation $x $y
  $cell setPlacementStatus PLACED
  [$cell findITerm A] connect $net
  odb::dbStringProperty_create $cell beside $pin
  return $cell
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc add_diode_at_iterm {iterm prefix} {
  set box [$iterm getBBox]
  add_diode [$iterm getNet] [$box xMin] [$box yMin] $prefix [iterm_name $iterm]
}

# Clock nets get none: with a diode on the partition's clk net, the tree builder stopped (signal 11
# in its latency balancing).
proc diode_candidate {iterm} {
  set net [$iterm getNet]
  return [expr {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
    && ![tie_driven $net]}]
}

proc clock_ports {} {
  set names {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend names [get_full_name $source]
    }
  }
  return $names
}

proc diode_input {bterm} {
  set net [$bterm getNet]
  return [expr {[$bterm getIoType] eq "INPUT" && $net ne "NULL" && [$net getSigType] eq "SIGNAL"
    && [$bterm getName] ni [clock_ports]}]
}

# The level's inputs are driven from the level above, whose wire reaches the gates here only through
# the pin's layer, so each input gets a diode beside its pin and one beside each gate that it drives.
# Returns the counts of pins and gates.
proc add_input_diodes {prefix} {
  set block [ord::get_db_block]
  set placed [dict create]
  foreach inst [$block getInsts] {
    set beside [odb::dbStringProperty_find $inst beside]
    if {$beside ne "NULL"} {
      dict set placed [$beside getValue] $inst
    }
  }
  set pins 0
  set gates 0
  foreach bterm [$block getBTerms] {
    if {![diode_input $bterm]} {
      continue
    }
    set net [$bterm getNet]
    # a diode placed with the floorplan stays, on the pin's net even where a port buffer took it
    if {[dict exists $placed [$bterm getName]]} {
      set diode [[dict get $placed [$bterm getName]] findITerm A]
      if {[$diode getNet] ne $net} {
        $diode disconnect
        $diode connect $net
      }
    } else {
      set box [$bterm getBBox]
      add_diode $net [$box xMin] [$box yMin] $prefix [$bterm getName]
    }
    incr pins
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] getType] eq "CORE" && [diode_candidate $iterm]} {
        add_diode_at_iterm $iterm $prefix
        incr gates
      }
    }
  }
  return [list $pins $gates]
}

# every input of every macro instance whose master matches pattern
proc add_macro_input_diodes {pattern prefix} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock] || ![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[diode_candidate $iterm]} {
        add_diode_at_iterm $iterm $prefix
        incr count
      }
    }
  }
  return $count
}

# diodes on net whose property names one of pins (inst/pin names)
proc diodes_beside {net pins} {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getType] ne "CORE_ANTENNACELL"} {
      continue
    }
    set beside [odb::dbStringProperty_find $inst beside]
    if {$beside ne "NULL" && [$beside getValue] in $pins} {
      lappend found $iterm
    }
  }
  return $found
}

# After legalization, a diode more than limit um from the cell or macro pin that it was put beside
# is taken out again. In the partition's crowded bus rows such diodes lay up to 150 um away, where
# their wire loaded the net and reached the gate only through the layers of its route. Returns the
# counts kept and taken out.
proc drop_distant_diodes {limit} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set kept 0
  set dropped 0
  foreach inst [$block getInsts] {
    set beside [odb::dbStringProperty_find $inst beside]
    if {$beside eq "NULL" || [string first / [$beside getValue]] < 0} {
      continue
    }
    set name [$beside getValue]
    set slash [string last / $name]
    set pin [[$block findInst [string range $name 0 [expr {$slash - 1}]]] findITerm [string range $name [expr {$slash + 1}] end]]
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [[$inst findITerm A] getAvgXY] found x y
    if {abs($x - $pin_x) + abs($y - $pin_y) > $limit * $dbu} {
      odb::dbInst_destroy $inst
      incr dropped
    } else {
      incr kept
    }
  }
  return [list $kept $dropped]
}
