source [file join [file dirname [info script]] diodes.tcl]

# Inputs of the macros whose master matches pattern and whose slew exceeds limit ns at any corner.
# A long net that feeds a macro pin gets a buffer amid its slow pins: on the top, a buffer 400 um
# from both code SRAMs gave their A_DIN[1] 0.795 ns against the SRAM's limit of 0.6 ns, which
# design repair had left alone because its estimate of the wire was short.
proc slow_macro_inputs {pattern limit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin ne "NULL" && [get_property $pin slew_max] > $limit} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# One buffer for each net, amid its pins on the slow pins' macro master: on the top, each such net
# feeds the same pin of both code SRAMs, which face each other across a 78 um channel. A buffer
# beside each pin, tried first, crowded the SRAMs' pin rows, and detailed routing kept 112
# violations there. The buffer takes the pins' diodes along. insert_buffer takes a single load pin
# by another path, which stopped the top's ECO (EST-0104, inconsistent parasitics state), so a
# pin that would be its buffer's only load is left and reported.
proc buffer_macro_inputs {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slow_nets [dict create]
  foreach iterm $iterms {
    dict set slow_nets [[$iterm getNet] getName] [list [$iterm getNet] [[$iterm getInst] getMaster]]
  }
  set buffered 0
  dict for {name entry} $slow_nets {
    lassign $entry net master
    set macro_pins {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getInst] getMaster] eq $master} {
        lappend macro_pins $iterm
      }
    }
    set loads [concat $macro_pins [diodes_beside $net [lmap iterm $macro_pins {iterm_name $iterm}]]]
    if {[llength $loads] < 2} {
      puts "macro inputs: [iterm_name [lindex $macro_pins 0]] left unbuffered as its net's only load"
      continue
    }
    set sum_x 0
    set sum_y 0
    foreach iterm $macro_pins {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / double([llength $macro_pins]) / $dbu}]
    set y [expr {$sum_y / double([llength $macro_pins]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins [lmap iterm $loads {sta::find_pin [iterm_name $iterm]}] \
      -location [list $x $y] -buffer_name macro_input_buffer
    incr buffered
  }
  return $buffered
}

# Nets into the inputs of the macros whose master matches pattern are kept from design repair and
# setup repair (flag 1) once they are buffered, and released (flag 0) before hold repair, which
# puts its buffers beside the pins.
# On try T, after the ECO's last round, the buf_4 that fed A_DIN[3] of both code SRAMs and A_DIN[35]
# of one drove them through a buf_1 that design repair had put in the 429 um net against the slew
# margin, with its estimate of the wire: sign-off read 0.774 ns there against 0.595 ns.
proc protect_macro_inputs {pattern flag} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        $net setDoNotTouch $flag
        incr count
      }
    }
  }
  return $count
}
