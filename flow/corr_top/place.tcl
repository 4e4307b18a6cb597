source $::env(TOP_FLOW_DIR)/plan.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# strays north of the strip
# Global placement puts some of the strip's cells into the service channel beside P0. Its rows are
# too narrow for a scan flop, and legalization then failed (DPL-0036), so every cell there wider
# than the rows goes back to the strip's top rows below where it was, with its ties. The rest
# stay: moved back too, they crowded the strip's north-west corner, which overflowed global
# routing.
proc drives_partition {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach load [[$iterm getNet] getITerms] {
      if {[[[$load getInst] getMaster] getName] eq "corr_part"} { return 1 }
    }
  }
  return 0
}

set strip_top [expr {round(($::plan(strip_height) - 2 * $::plan(row)) * $dbu)}]
set row_width [expr {round(($::plan(part_x) - 1.0) * $dbu)}]
set strays 0
set stray_ties {}
set stray_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  lassign [$inst getLocation] x y
  if {$y <= $strip_top} continue
  if {[string match sg13g2_buf_* [$master getName]]} {
    if {![drives_partition $inst]} { lappend stray_buffers $inst }
    continue
  }
  if {[string match sg13g2_tie* [$master getName]]} {
    if {![drives_partition $inst]} { lappend stray_ties $inst }
    continue
  }
  if {[$master getWidth] <= $row_width} continue
  $inst setLocation [expr {max($x, round(($::plan(part_x) + 1.0) * $dbu))}] $strip_top
  incr strays
}

# A buffer that timing-driven placement left there while it drives only strip cells (scan_en's
# tree, for one) goes amid its loads, so that its branch does not climb the service channel.
foreach buffer $stray_buffers {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach load [[[$buffer findITerm X] getNet] getITerms] {
    if {![$load isInputSignal]} continue
    lassign [[$load getInst] getLocation] load_x load_y
    incr sum_x $load_x
    incr sum_y $load_y
    incr count
  }
  if {$count == 0} continue
  $buffer setLocation [expr {$sum_x / $count}] [expr {min($sum_y / $count, $strip_top)}]
  incr strays
}

# a tie follows its load where that lies in the strip
foreach tie $stray_ties {
  foreach output [$tie getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [lindex [[$load getInst] getLocation] 1] <= $strip_top} {
        $tie setLocation {*}[[$load getInst] getLocation]
        incr strays
        break
      }
    }
  }
}
puts "place: $strays cells moved back into the strip"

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
# The 115 inputs sit 0.96 um apart, and one tie for each overflowed the single row north of P3
# with their horizontal jogs. Each run of 8 neighbouring inputs tied alike shares one tie, which
# goes below the run's middle, and detailed placement puts it on the nearest free site.
set part3 [$block findInst u_part3]
set channel_y [expr {round(($::plan(die_height) - 0.5 * $::env(TOP_NORTH_ROWS) * $::plan(row)) * $dbu)}]
set inputs {}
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
  if {$driver eq "" || ![string match sg13g2_tie* [[$driver getMaster] getName]] || [llength [$net getITerms]] != 2} {
    error "u_part3/[[$iterm getMTerm] getName] is not driven by a tie cell of its own"
  }
  lappend inputs [list [expr {([[$iterm getBBox] xMin] + [[$iterm getBBox] xMax]) / 2}] $iterm $driver]
}
set ties 0
set run {}
foreach input [concat [lsort -integer -index 0 $inputs] {{}}] {
  lassign $input pin_x iterm driver
  set same [expr {[llength $run] && $driver ne "" && [[$driver getMaster] getName] eq [[[lindex $run 0 2] getMaster] getName]}]
  if {[llength $run] && ($driver eq "" || !$same || [llength $run] == 8)} {
    set kept [lindex $run 0 2]
    set kept_net [[lindex $run 0 1] getNet]
    foreach member [lrange $run 1 end] {
      lassign $member member_x member_iterm member_driver
      set old_net [$member_iterm getNet]
      $member_iterm disconnect
      $member_iterm connect $kept_net
      odb::dbInst_destroy $member_driver
      odb::dbNet_destroy $old_net
    }
    $kept setLocation [lindex $run [expr {[llength $run] / 2}] 0] $channel_y
    $kept setPlacementStatus PLACED
    incr ties
    set run {}
  }
  if {$driver ne ""} { lappend run $input }
}
puts "place: [llength $inputs] north inputs of P3 on $ties ties in the channel north of P3"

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
