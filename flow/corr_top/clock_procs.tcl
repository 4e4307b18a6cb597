# Procedures of the clock tree, shared by the tree's step (clock_tree.tcl) and the route step's
# trims on global routes (clock_retrim.tcl).

# A net never takes its buffer's name: OpenSTA reads the SPEF node NET:1 of a net named like an
# instance as a pin of that instance, and drops the net's parasitics (STA-1652).
proc add_clock_buffer {name master x y input output} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  # parasitics are estimated with the clock wire's resistance only on nets typed CLOCK
  $output setSigType CLOCK
  return $inst
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} { return $iterm }
  }
  error "[$inst getName] has no clock input"
}

proc is_flop {inst} {
  set master [$inst getMaster]
  return [expr {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] ne "NULL"}]
}

# Flop clock pins below a net, through buffers and clock gates. With leaves, the nets that drive
# flops directly instead, those behind a clock gate left out.
proc tree_sinks {net {leaves 0}} {
  set found {}
  set drives_flops 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_buf_* $master] || (!$leaves && [string match sg13g2_*lgcp* $master])} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[tree_sinks [$out getNet] $leaves]
        }
      }
    } elseif {[is_flop $inst]} {
      if {!$leaves} { lappend found $iterm }
      set drives_flops 1
    }
  }
  if {$leaves && $drives_flops} { lappend found $net }
  return $found
}

# arrival of the rising clock at a pin at one corner, midway between early and late
proc clock_arrival {iterm corner} {
  set pin [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^} [$path tag] -> scene] && $scene eq $corner} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  if {![llength $times]} {
    error "no clk arrival at [sta::get_full_name $pin] at $corner"
  }
  return [expr {1e9 * ([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

# The partition's flops sit this far inside its clk pin, by its timing view. The top's registers
# are balanced against the latest of them.
proc partition_insertion {corner} {
  set file [open $::env(PART_VIEWS)/corr_part_$corner.lib]
  set text [read $file]
  close $file
  if {![regexp {max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> value]} {
    error "corr_part_$corner.lib gives no clock insertion delay"
  }
  return $value
}

# the arrivals of a branch's sinks at one corner, a partition by its clk pin and its insertion delay
proc branch_times {branch corner} {
  lassign $branch name head sinks
  set times {}
  foreach iterm $sinks {
    set time [clock_arrival $iterm $corner]
    if {[[[$iterm getInst] getMaster] getName] eq "corr_part"} {
      set time [expr {$time + [partition_insertion $corner]}]
    }
    lappend times $time
  }
  return $times
}

proc branch_arrival {branch corner} {
  return [mean [branch_times $branch $corner]]
}

# the middle of a branch's earliest and latest sink
proc branch_middle {branch corner} {
  set times [branch_times $branch $corner]
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}]
}

proc add_delay {branches index name} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set head [lindex $branches $index 1]
  set input [clock_input $head]
  set net [$input getNet]
  set delayed [odb::dbNet_create $block ${name}_net]
  $input disconnect
  $input connect $delayed
  lassign [$head getLocation] x y
  return [add_clock_buffer $name $::stage_cell [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] $net $delayed]
}

# A delay that would leave its branch further from the latest than before is taken out again,
# and that branch is left as it is.
proc remove_delay {delay head} {
  set input [clock_input $head]
  set delayed [$input getNet]
  set net [[$delay findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $delayed
  $input connect $net
}

# Branch trims: the earliest branch is delayed by a buffer at its head, one at a time, until every
# branch's figure at the slow corner (measure, a command that takes the branch and the corner)
# lies within half a stage of the target. A delay that would leave its branch further from the
# target than before is taken out again, and that branch is left as it is. Every edit runs through
# refresh, a command that takes the edit, applies it, brings the parasitics up to date and returns
# the edit's result. The counter names the buffers and bounds their number.
proc trim_branches {branches_name counter_name target measure refresh label prefix half_stage} {
  upvar 1 $branches_name branches $counter_name delays
  set settled {}
  while 1 {
    set arrivals [lmap branch $branches { {*}$measure $branch slow }]
    set early ""
    set deficit $half_stage
    for {set index 0} {$index < [llength $branches]} {incr index} {
      if {$index ni $settled && $target - [lindex $arrivals $index] > $deficit} {
        set deficit [expr {$target - [lindex $arrivals $index]}]
        set early $index
      }
    }
    if {$early eq ""} break
    if {[incr delays] > 64} {
      error "$label: branches still [format %.3f $deficit] ns apart after 64 delay buffers"
    }
    set head [lindex $branches $early 1]
    set delay [{*}$refresh [list add_delay $branches $early $prefix$delays]]
    lset branches $early 1 $delay
    set error [expr {abs($target - [{*}$measure [lindex $branches $early] slow])}]
    if {$error > $deficit} {
      {*}$refresh [list remove_delay $delay $head]
      lset branches $early 1 $head
      lappend settled $early
      incr delays -1
      continue
    }
    puts [format "%s: branch %s %.3f ns early, delay buffer %d" $label [lindex $branches $early 0] $deficit $delays]
  }
}
