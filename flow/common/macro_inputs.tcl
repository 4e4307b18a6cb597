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

# One buffer for each net, amid the net's slow pins: on the top, each such net feeds the same pin
# of both code SRAMs, which face each other across a 78 um channel. A buffer beside each pin, tried
# first, crowded the SRAMs' pin rows, and detailed routing kept 112 violations there.
proc buffer_macro_inputs {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set slow_nets [dict create]
  foreach iterm $iterms {
    dict lappend slow_nets [[$iterm getNet] getName] $iterm
  }
  dict for {name net_iterms} $slow_nets {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach iterm $net_iterms {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
      lappend pins [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
    set x [expr {$sum_x / double([llength $net_iterms]) / $dbu}]
    set y [expr {$sum_y / double([llength $net_iterms]) / $dbu}]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -load_pins $pins -location [list $x $y] \
      -buffer_name macro_input_buffer
  }
  return [dict size $slow_nets]
}
