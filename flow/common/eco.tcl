# ECO on a finished database, for either level. The level's make rule names its database
# (ECO_SOURCE) and its flow SDC (ECO_SDC_FILE). ECO_BEFORE_GRT_TCL and ECO_AFTER_GRT_TCL, when
# set, are sourced around the incremental global route, and ECO_SLEW_MARGIN and ECO_CAP_MARGIN,
# when set, make the design repair buffer against those margins even without a Liberty violation.
# ECO_SLOW_MACROS and ECO_MACRO_SLEW, when set, give slow inputs of those macros a buffer, and
# ECO_ALWAYS makes the ECO run even with nothing to repair, for the edits of its hooks (ECO_EDITS_TCL,
# sourced before the first round's repairs). ECO_ROUNDS sets the rounds of repair. ECO_SETUP_SEQUENCE,
# when set, is the order of setup repair's moves. A hook
# that moves an existing cell removes it from before_insts, so that it is legalized and its nets
# are routed again like those of a new cell.
define_corners slow fast
foreach corner {slow fast} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(ECO_SOURCE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_dont_use $::env(DONT_USE_CELLS)
source $::env(PLATFORM_DIR)/setRC.tcl

# optional settings and hooks of the level
proc source_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

proc margin {name} {
  return [expr {[info exists ::env($name)] && $::env($name) ne ""}]
}

# parasitics as sign-off extracts them
# The kit's rules are nominal, and the slow and fast corners take 12% more and 12% less capacitance.
set here [file dirname [info script]]
proc read_extracted_parasitics {odb} {
  global here
  # With ECO_ESTIMATES, nets that the repairs make or change then get placement estimates in place
  # of the extracted ones. Without an estimate they have no parasitics at all (EST-0027): the
  # rounds of the top's ECO had read setup -0.236, -0.282 and -0.630 ns one after the other. The
  # partition's ECO runs without, since with them its hold buffers at the profile SRAMs' data inputs
  # came out 0.040 ns short once routed, in every round.
  if {[margin ECO_ESTIMATES]} {
    estimate_parasitics -placement
  }
  set nominal $::env(OBJECTS_DIR)/eco_nominal.spef
  set ::env(ECO_EXTRACT_ODB) $odb
  set ::env(ECO_EXTRACT_SPEF) $nominal
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $here/extract.tcl >& $::env(LOG_DIR)/6_eco_extract.log
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set in [open $nominal]
    set spef $::env(OBJECTS_DIR)/eco_$corner.spef
    set out [open $spef w]
    puts -nonewline $out [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] [read $in]]
    close $in
    close $out
    read_spef -corner $corner $spef
  }
}

# With ECO_MODE_SDCS, a routed round is also timed in each sign-off mode, and the worst of the
# modes judges it. Each mode is timed in a session of its own (mode_report.tcl).
proc mode_violations {odb stage} {
  global here
  set worst {}
  foreach sdc $::env(ECO_MODE_SDCS) {
    set ::env(ECO_MODE_ODB) $odb
    set ::env(ECO_MODE_SDC) $sdc
    set text [exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $here/mode_report.tcl 2>@1]
    if {![regexp -line {^mode (\S+) (\S+) (\S+) (\d+) (\d+)$} $text -> mode setup hold slew capacitance]} {
      error "eco: no timing of $sdc for $stage"
    }
    puts [format "eco %s, %s mode: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
      $stage $mode $setup $hold $slew $capacitance]
    if {![llength $worst]} {
      set worst [list $setup $hold $slew $capacitance]
    } else {
      lassign $worst worst_setup worst_hold worst_slew worst_capacitance
      set worst [list [expr {min($setup, $worst_setup)}] [expr {min($hold, $worst_hold)}] \
        [expr {max($slew, $worst_slew)}] [expr {max($capacitance, $worst_capacitance)}]]
    }
  }
  return $worst
}

# Edits made on the database by the hooks leave the estimator's state behind (EST-0104 at the next
# repair, after the FIFO leaves' split), so the parasitics are set up again from the round's files.
proc refresh_parasitics {} {
  if {[margin ECO_ESTIMATES]} {
    estimate_parasitics -placement
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(OBJECTS_DIR)/eco_$corner.spef
  }
}

proc report_violations {stage} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts [format "eco %s: setup %.3f ns, hold %.3f ns, %d slew and %d capacitance violations" \
    $stage $setup $hold $slew $capacitance]
  return [list $setup $hold $slew $capacitance]
}

read_extracted_parasitics $::env(ECO_SOURCE)

# constraints as sign-off reads them, after the parasitics and with the tree built
set ::clock_tree_built 1
source $::env(ECO_SDC_FILE)
set_propagated_clock [all_clocks]
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Outputs that switch need a buffer of their own. The scan stitch puts the scan outputs straight
# on the last flops' nets, which also feed logic.
proc unbuffered_outputs {} {
  global block
  set found {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$bterm getNet]
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master] || ([string match sg13g2_buf_* $master] && [llength [$net getITerms]] == 1)} {
      continue
    }
    lappend found $bterm
  }
  return $found
}

# slow inputs of the macros that ECO_SLOW_MACROS names (a glob on the master)
source $here/macro_inputs.tcl
proc slow_inputs {} {
  if {![margin ECO_SLOW_MACROS]} {
    return {}
  }
  return [slow_macro_inputs $::env(ECO_SLOW_MACROS) $::env(ECO_MACRO_SLEW)]
}
proc protect_slow_macros {flag} {
  if {[margin ECO_SLOW_MACROS]} {
    protect_macro_inputs $::env(ECO_SLOW_MACROS) $flag
  }
}

# Nets whose driver still breaks a capacitance or slew limit after the repairs get a buf_4 beside
# the driver, which then drives only the buffer. After try T's four rounds, four nor2_2 in the phase
# loop drove 313 to 327 fF (limit 300 fF) over 430 to 450 um of height at the slow corner, and an
# a21oi_2 left 2.66 ns of slew (limit 2.51 ns): design repair had left them through every round.
# Clock nets and nets into macros are left to the tree and to the macro inputs' buffering.
proc buffer_overloaded_nets {} {
  global block dbu
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set text [sta::redirect_string_end]
  set nets [dict create]
  foreach line [split $text "\n"] {
    if {![regexp {^\s*(\S+/\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)\s*$} $line -> name]} {
      continue
    }
    set iterm [$block findITerm $name]
    if {$iterm eq "NULL"} {
      # the report drops the backslashes that the database keeps before a bit index's brackets
      set iterm [$block findITerm [string map {[ \\[ ] \\]} $name]]
    }
    if {$iterm eq "NULL"} {
      error "eco: violating pin $name is not in the block"
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[[$driver getInst] getMaster] isBlock]} {
      continue
    }
    set skip 0
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getSigType] eq "CLOCK" || [[[$load getInst] getMaster] isBlock]} {
        set skip 1
      }
    }
    if {!$skip} {
      dict set nets [$net getName] $driver
    }
  }
  dict for {name driver} $nets {
    lassign [$driver getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_4 -net $name -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name overload_buffer
  }
  puts "eco: [dict size $nets] overloaded nets buffered at their drivers"
  return [dict size $nets]
}

lassign [report_violations before] setup hold slew capacitance
if {[margin ECO_MODE_SDCS]} {
  mode_violations $::env(ECO_SOURCE) before
}
set antennas [check_antennas]
set outputs [unbuffered_outputs]
set macro_inputs [slow_inputs]
puts "eco before: $antennas antenna violations, [llength $outputs] outputs without a buffer, [llength $macro_inputs] slow macro inputs"
if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && $antennas == 0 && ![llength $outputs]
    && ![llength $macro_inputs] && ![margin ECO_ALWAYS]} {
  puts "eco: nothing to repair"
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
}

# netlist and placement before the edits
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

proc placement_of {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc snapshot {} {
  global block before_nets before_insts
  set before_nets [dict create]
  foreach net [$block getNets] {
    dict set before_nets [$net getName] [net_pins $net]
  }
  set before_insts [dict create]
  foreach inst [$block getInsts] {
    dict set before_insts [$inst getName] [placement_of $inst]
  }
}
snapshot

# spacer cells by 20 um bins, so that room can be made next to a new cell; a hook that destroys
# spacers itself calls index_spacers again
set bin [expr {20 * $dbu}]
proc index_spacers {} {
  global block bin spacers
  set spacers [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      set box [$inst getBBox]
      dict lappend spacers "[expr {[$box xMin] / $bin}],[expr {[$box yMin] / $bin}]" $inst
    }
  }
}
index_spacers

# Fillers and decap cells within 20 um of a point give way, which reaches past the SRAM keep-out
# of 10 um. Only fillers come back, because decap cells placed after routing can break the
# spacing to the wires around them.
proc clear_spacers {x y} {
  global spacers bin dbu
  set reach [expr {20 * $dbu}]
  for {set i [expr {($x - $reach) / $bin}]} {$i <= ($x + $reach) / $bin} {incr i} {
    for {set j [expr {($y - $reach) / $bin}]} {$j <= ($y + $reach) / $bin} {incr j} {
      if {![dict exists $spacers "$i,$j"]} {
        continue
      }
      set kept {}
      foreach inst [dict get $spacers "$i,$j"] {
        set box [$inst getBBox]
        if {[$box xMax] > $x - $reach && [$box xMin] < $x + $reach && [$box yMax] > $y - $reach && [$box yMin] < $y + $reach} {
          odb::dbInst_destroy $inst
        } else {
          lappend kept $inst
        }
      }
      dict set spacers "$i,$j" $kept
    }
  }
}

# With ECO_OFF_MACROS set, a new cell that the resizer put over a macro goes first to the nearest
# side of that macro's keep-out, since no spacer within reach would give way for it there
# (DPL-0036 on a repair buffer over a code SRAM in the top's second ECO round). The partition's
# ECO never met it and runs without.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc off_macros {inst} {
  global dbu macro_boxes
  set halo [expr {5 * $dbu}]
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  set w [$master getWidth]
  set h [$master getHeight]
  foreach box $macro_boxes {
    lassign $box bx0 by0 bx1 by1
    set x0 [expr {$bx0 - $halo - $w}]
    set y0 [expr {$by0 - $halo - $h}]
    set x1 [expr {$bx1 + $halo}]
    set y1 [expr {$by1 + $halo}]
    if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
    set ways [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
      [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
    lassign [lindex [lsort -integer -index 0 $ways] 0] distance x y
    $inst setLocation $x $y
    return 1
  }
  return 0
}

# Legalize new and resized cells, with every other cell locked in place. Room is made first, and
# the cells are locked after that from a fresh list, since clear_spacers destroys instances.
proc place_changed {} {
  global block before_insts
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]} {
      continue
    }
    if {![[$inst getMaster] isBlock]} {
      lappend changed $inst
    }
  }
  set shifted 0
  foreach inst $changed {
    if {[margin ECO_OFF_MACROS] && [$inst getPlacementStatus] eq "PLACED"} {
      incr shifted [off_macros $inst]
    }
    lassign [$inst getLocation] x y
    clear_spacers $x $y
  }
  puts "eco: [llength $changed] cells to legalize, $shifted of them taken off macros first"
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before_insts $name] && [lindex [dict get $before_insts $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Nets whose pins changed or moved lose their wires and are routed again. The resizer has already
# dropped the wires of the nets that it split.
proc destroy_touched_wires {} {
  global block before_nets before_insts
  set unrouted 0
  foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set changed [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne [net_pins $net]}]
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {$changed || ![dict exists $before_insts $inst_name] || [dict get $before_insts $inst_name] ne [placement_of [$iterm getInst]]} {
        set changed 1
        break
      }
    }
    if {$changed && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {[$net getWire] eq "NULL"} {
      incr unrouted
    }
  }
  puts "eco: $unrouted nets to route"
}

# Repair rounds. ECO_ROUNDS (default 1) rounds at most, fewer once nothing is left to repair
# (eco_round, apart from the antenna and rip-up loops' round): each later round starts from the layout
# that the one before routed, filled and extracted, in this session, since its repairs saw new
# nets only without parasitics (on the top, the first round's split clock leaves left hold misses
# of up to 0.44 ns once extracted). A second ECO run from the written database, tried first,
# kept 112 Metal2 shorts in detailed routing. ECO_EDITS_TCL, the level's edits, runs in the first
# round only.
set rounds [expr {[margin ECO_ROUNDS] ? $::env(ECO_ROUNDS) : 1}]

# With ECO_KEEP_BEST, a round that leaves the layout worse than the best round before it ends the
# rounds, and the best round's layout is written as the result. A round is better with fewer slew
# and capacitance violations, then with hold met, then with more setup slack. The repairs judge
# their new nets without parasitics (EST-0027): on the top of try Z the rounds read setup -0.236,
# -0.282, -0.630 and -1.441 ns, the last two from repair buffers of drive 1 on 0.3 pF nets.
proc round_key {setup hold slew capacitance} {
  return [list [expr {$slew + $capacitance}] [expr {$hold < 0}] [expr {-$setup}]]
}
proc key_better {a b} {
  foreach x $a y $b {
    if {$x < $y} { return 1 }
    if {$x > $y} { return 0 }
  }
  return 0
}
set best_round 0
set best_key {}
set best_outputs {}
proc keep_round {eco_round} {
  foreach suffix {odb sdc} {
    file copy -force $::env(RESULTS_DIR)/6_1_fill.$suffix $::env(OBJECTS_DIR)/eco_best.$suffix
  }
}

# A round's incremental global route of a few nets reports the congestion of the whole grid, and
# stopped the partition's second round with 5 nets to route (GRT-0116). Detailed routing and the
# round's violation count judge the routes instead. The router keeps the setting of its last call,
# so every call carries it; the top's hooks already add it to global_route.
proc round_global_route {args} {
  if {[info commands global_route_checked] ne ""} {
    return [global_route {*}$args]
  }
  return [global_route {*}$args -allow_congestion]
}

for {set eco_round 1} {$eco_round <= $rounds} {incr eco_round} {
  if {$eco_round > 1} {
    lassign [report_violations "before round $eco_round"] setup hold slew capacitance
    set outputs [unbuffered_outputs]
    set macro_inputs [slow_inputs]
    if {$setup >= 0 && $hold >= 0 && $slew == 0 && $capacitance == 0 && ![llength $outputs] && ![llength $macro_inputs]} {
      puts "eco: nothing to repair in round $eco_round"
      break
    }
    snapshot
    index_spacers
  }
  puts "eco: round $eco_round, [llength $macro_inputs] slow macro inputs"
  source_hook ECO_BEFORE_GRT_TCL
  refresh_parasitics
  round_global_route -start_incremental
  # The edits come once the global router watches the netlist: made before, 38 of the 192 nets
  # that the FIFO leaves' split created got no guides where dpl had moved none of their cells,
  # and detailed routing left them without wires and without a violation.
  if {$eco_round == 1} {
    source_hook ECO_EDITS_TCL
    refresh_parasitics
  }
  # slow macro inputs of the extracted layout; those that this round's repairs make slow are
  # found by the next round, or listed at the end
  buffer_macro_inputs $macro_inputs
  protect_slow_macros 1
  foreach bterm $outputs {
    lassign [$bterm getFirstPinLocation] found x y
    insert_buffer -buffer_cell sg13g2_buf_1 -net [[$bterm getNet] getName] -load_pins [get_ports [$bterm getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] -buffer_name output_buffer
  }
  if {[margin ECO_SLEW_MARGIN] || [margin ECO_CAP_MARGIN]} {
    set margins {}
    if {[margin ECO_SLEW_MARGIN]} { lappend margins -slew_margin $::env(ECO_SLEW_MARGIN) }
    if {[margin ECO_CAP_MARGIN]} { lappend margins -cap_margin $::env(ECO_CAP_MARGIN) }
    repair_design {*}$margins -match_cell_footprint -verbose
  } elseif {$slew || $capacitance} {
    repair_design -match_cell_footprint -verbose
  }
  set setup_moves {}
  if {[margin ECO_SETUP_SEQUENCE]} {
    set setup_moves [list -sequence $::env(ECO_SETUP_SEQUENCE)]
  }
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint -verbose {*}$setup_moves
  protect_slow_macros 0
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -match_cell_footprint -verbose
  buffer_overloaded_nets
  place_changed
  check_placement -verbose
  destroy_touched_wires
  round_global_route -end_incremental
  source_hook ECO_AFTER_GRT_TCL

  # Diodes need room beside the gates that break the antenna rules, so the spacers there give way.
  proc clear_spacers_at_antennas {report} {
    global block
    set pin ""
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*Pin:\s+(\S+)} $line -> pin]} {
        continue
      }
      if {$pin ne "" && [string match *VIOLATED* $line]} {
        set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
        if {$inst ne "NULL"} {
          clear_spacers {*}[$inst getLocation]
        }
        set pin ""
      }
    }
    close $file
  }

  # routing, with antenna rounds
  set route_args [list -output_drc $::env(REPORTS_DIR)/6_eco_route_drc.rpt -droute_end_iter 64 -verbose 1]
  set antenna_report $::env(REPORTS_DIR)/6_eco_antennas.log
  detailed_route {*}$route_args
  for {set round 1} {$round <= 3 && [check_antennas -report_file $antenna_report]} {incr round} {
    clear_spacers_at_antennas $antenna_report
    repair_antennas
    detailed_route {*}$route_args
  }
  if {[check_antennas -report_file $antenna_report]} {
    error "eco: antenna violations remain, see $antenna_report"
  }

  # Violations that the router leaves in its last iterations stay where they are. The nets in them
  # lose their wires and are routed again from their guides, at most twice.
  proc routing_violations {report} {
    set count 0
    set nets {}
    set file [open $report]
    foreach line [split [read $file] "\n"] {
      if {[string match "violation type:*" $line]} {
        incr count
      }
      # names keep the backslashes of the database, so the line is not read as a Tcl list
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        lappend nets $name
      }
    }
    close $file
    return [list $count [lsort -unique $nets]]
  }

  set drc_report $::env(REPORTS_DIR)/6_eco_route_drc.rpt
  for {set round 1} {$round <= 2} {incr round} {
    lassign [routing_violations $drc_report] count names
    if {$count == 0} {
      break
    }
    set ripped 0
    foreach name $names {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr ripped
      }
    }
    puts "eco: $count routing violations left, $ripped of their nets routed again"
    detailed_route {*}$route_args
  }
  puts "eco: [lindex [routing_violations $drc_report] 0] routing violations at the end"
  # every net with a driver and a load has wires
  set unwired {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
      lappend unwired [$net getName]
    }
  }
  if {[llength $unwired]} {
    error "eco: [llength $unwired] nets without wires after routing, such as [lrange $unwired 0 4]"
  }

  # fillers, from a session of their own (fill.tcl)
  global_connect
  write_def $::env(OBJECTS_DIR)/6_eco_unfilled.def
  write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
  set ::env(ECO_FILL_DEF) $::env(OBJECTS_DIR)/6_eco_unfilled.def
  set ::env(ECO_FILL_OUT) $::env(RESULTS_DIR)/6_1_fill.odb
  exec $::env(OPENROAD_EXE) -no_init -exit -threads $::env(NUM_CORES) $here/fill.tcl >& $::env(LOG_DIR)/6_eco_fill.log

  read_extracted_parasitics $::env(RESULTS_DIR)/6_1_fill.odb
  set figures [report_violations "after round $eco_round"]
  if {[margin ECO_MODE_SDCS]} {
    set figures [mode_violations $::env(RESULTS_DIR)/6_1_fill.odb "after round $eco_round"]
  }
  set key [round_key {*}$figures]
  if {![margin ECO_KEEP_BEST]} {
    continue
  }
  if {$best_round == 0 || [key_better $key $best_key]} {
    set best_round $eco_round
    set best_key $key
    set best_outputs [lmap bterm [unbuffered_outputs] {$bterm getName}]
    set best_inputs [lmap iterm [slow_inputs] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]
    keep_round $eco_round
  } else {
    puts "eco: round $eco_round is worse than round $best_round, whose layout is the result"
    break
  }
}
if {[margin ECO_KEEP_BEST]} {
  foreach suffix {odb sdc} {
    file copy -force $::env(OBJECTS_DIR)/eco_best.$suffix $::env(RESULTS_DIR)/6_1_fill.$suffix
  }
  puts "eco: the layout of round $best_round is the result"
  if {[llength $best_inputs]} {
    puts "eco: slow macro inputs remain: $best_inputs"
  }
  if {[llength $best_outputs]} {
    error "eco: outputs without a buffer remain: $best_outputs"
  }
  exit
}
if {[llength [slow_inputs]]} {
  puts "eco: slow macro inputs remain: [lmap iterm [slow_inputs] {string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]"
}
if {[llength [unbuffered_outputs]]} {
  error "eco: outputs without a buffer remain: [lmap bterm [unbuffered_outputs] {$bterm getName}]"
}
