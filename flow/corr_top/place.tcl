source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# nets between the strip and the partitions' west pins
# Timing-driven placement buffers a long net along its straight line, and the scan nets of P0 and
# P3 run to the east end of the south edge, so their buffers landed in the channels and the east
# margin, and the routes between them crossed the partitions, where there is no room. Those
# buffers are taken out, and a buffer at the foot of the service channel makes each net turn
# there, so that repair_design buffers it along the strip and up the channel. Port buffers stay,
# and a tie that drives a west pin goes beside it.
proc port_buffer {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} { return 1 }
  }
  return 0
}

proc far_end {iterm} {
  set chain {}
  while 1 {
    set net [$iterm getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} { return [list $iterm $chain] }
    foreach other [$net getITerms] {
      if {$other ne $iterm} { set next $other }
    }
    set inst [$next getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [port_buffer $inst]} {
      return [list $next $chain]
    }
    lappend chain [$inst getName]
    set iterm [$inst findITerm [expr {[[$next getMTerm] getName] eq "A" ? "X" : "A"}]]
  }
}

set foot_x [expr {$::plan(part_x) / 2.0}]
set foot_y [expr {$::plan(strip_height) - 2 * $::plan(row)}]
set turns 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_part"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 2} continue
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {$pin_x > ($::plan(part_x) + 2.0) * $dbu} continue
    lassign [far_end $iterm] end chain
    lassign [$end getAvgXY] found end_x end_y
    set end_master [[[$end getInst] getMaster] getName]
    if {$end_master eq "corr_part" || $end_x < $::plan(part_x) * $dbu} continue
    if {[string match sg13g2_tie* $end_master]} {
      [$end getInst] setLocation [expr {round($foot_x * $dbu)}] $pin_y
      continue
    }
    if {[llength $chain]} {
      remove_buffers {*}$chain
    }
    insert_buffer -net [[$iterm getNet] getName] -buffer_cell sg13g2_buf_4 -location [list $foot_x $foot_y] \
      -buffer_name "[$inst getName]_[string map {[ _ ] {}} [[$iterm getMTerm] getName]]_turn"
    incr turns
  }
}
puts "place: $turns port nets turned at the foot of the service channel"

# ties of P3's north inputs
# Each tie goes into the channel north of P3, below the pin it drives, and detailed placement
# puts it on the nearest free site there.
set part3 [$block findInst u_part3]
set channel_y [expr {round(($::plan(part_y,3) + $::plan(part_height) + 0.5 * ($::plan(part_pitch) - $::plan(part_height))) * $dbu)}]
set ties 0
foreach iterm [$part3 getITerms] {
  if {![regexp {^(dump_in|peak_in|rd_in)\[} [[$iterm getMTerm] getName]]} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "u_part3/[[$iterm getMTerm] getName] is not connected"
  }
  set driver ""
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} { set driver [$other getInst] }
  }
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]]} {
    error "u_part3/[[$iterm getMTerm] getName] is not driven by a tie cell"
  }
  set pin_x [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}]
  $driver setLocation $pin_x $channel_y
  $driver setPlacementStatus PLACED
  incr ties
}
puts "place: $ties ties moved into the channel north of P3"

# scan chains 2 (clk) and 3 (host_clk), stitched by location

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

# A synchronizer's first stage (named so in sync_bit and reset_sync) travels with its second
# stage, so that no chain ends on it and its output reaches only the next flop.
proc chain_elements {flops} {
  set members [dict create]
  foreach inst $flops { dict set members [$inst getName] $inst }
  set second_of [dict create]
  foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} continue
    set next ""
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
      set name [[$load getInst] getName]
      if {[$load getMTerm] ne "NULL" && [[$load getMTerm] getName] eq "D" && [dict exists $members $name]} {
        set next [$load getInst]
      }
    }
    if {$next eq ""} {
      error "synchronizer stage [$inst getName] feeds no flop of its domain"
    }
    dict set second_of [$next getName] 1
    dict set members [$inst getName] [list $inst $next]
  }
  set elements {}
  dict for {name value} $members {
    if {[dict exists $second_of $name]} continue
    set location [[lindex $value 0] getLocation]
    lappend elements [list [lindex $location 0] [lindex $location 1] $value]
  }
  return $elements
}

# Columns run from the scan input's end of the die, alternately north and south.
proc stitch {clock index} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops [scan_flops $clock]
  if {[llength $flops] == 0} {
    error "no scan flops on $clock"
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set column [expr {round($::env(TOP_SCAN_COLUMN) * $dbu)}]
  set start_x [lindex [$scan_in getFirstPinLocation] 1]
  set die [$block getDieArea]
  set east [expr {$start_x > ([$die xMax] / 2)}]

  set keyed {}
  foreach element [chain_elements $flops] {
    lassign $element x y members
    set band [expr {$east ? ([$die xMax] - $x) / $column : $x / $column}]
    set key [expr {$band % 2 ? -$y : $y}]
    lappend keyed [list $band $key [[lindex $members 0] getName] $members]
  }
  set order [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]]

  set previous [$scan_in getNet]
  set length 0
  foreach entry $order {
    foreach inst [lindex $entry 3] {
      set scan_data [$inst findITerm SCD]
      if {[$scan_data getNet] ne "NULL"} { $scan_data disconnect }
      $scan_data connect $previous
      set output [$inst findITerm Q]
      if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
      }
      set previous [$output getNet]
      incr length
    }
  }

  # the port leaves its tie for the last flop
  set old [$scan_out getNet]
  $scan_out disconnect
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match sg13g2_tie* [[$inst getMaster] getName]] && [llength [$old getITerms]] == 1} {
      odb::dbInst_destroy $inst
    }
  }
  if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  $scan_out connect $previous
  puts "place: chain $index on $clock, $length flops"
}

stitch clk 2
stitch host_clk 3
