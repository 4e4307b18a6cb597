# The reset synchronizer's two flops lead chain 0, first stage then second stage, so that the
# first stage feeds only the second and never ends a chain.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round(40.0 * $dbu)}]

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# the net behind any buffers that buffer_ports put after an input port
proc port_fanout_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: no port $port"
  }
  set net [$bterm getNet]
  while {[llength [$net getITerms]] == 1} {
    set inst [[lindex [$net getITerms] 0] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set net [[output_iterm $inst] getNet]
  }
  return $net
}

# every net of the buffer tree below a net
proc buffer_tree {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set out [[output_iterm $inst] getNet]
      if {$out ne "NULL"} {
        lappend nets {*}[buffer_tree $out]
      }
    }
  }
  return $nets
}

proc pin_net {inst name} {
  return [[$inst findITerm $name] getNet]
}

# scan flops and the reset synchronizer
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SCD] ne "NULL" && [$master findMTerm SCE] ne "NULL"} {
    lappend flops $inst
  }
}
if {[llength $flops] < 2} {
  error "scan: found [llength $flops] scan flops"
}

set reset_nets [buffer_tree [[$block findBTerm rst_n] getNet]]
set synchronizer {}
foreach inst $flops {
  if {[pin_net $inst RESET_B] in $reset_nets} {
    lappend synchronizer $inst
  }
}
if {[llength $synchronizer] != 2} {
  error "scan: expected the two reset synchronizer flops on rst_n, found [llength $synchronizer]"
}
lassign $synchronizer first second
if {[pin_net $first D] in [buffer_tree [pin_net $second Q]]} {
  lassign [list $second $first] first second
}
if {[pin_net $second D] ni [buffer_tree [pin_net $first Q]]} {
  error "scan: the reset synchronizer flops do not form a chain"
}

# southern half to chain 0, northern half to chain 1
set others {}
foreach inst $flops {
  if {$inst ni $synchronizer} {
    set box [$inst getBBox]
    lappend others [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
}
set others [lsort -integer -index 2 $others]
set half [expr {[llength $others] / 2}]
set halves [list [lrange $others 0 [expr {$half - 1}]] [lrange $others $half end]]

set chains {}
foreach members $halves chain {0 1} {
  # bands numbered from the middle of the partition outwards, an even count so that each chain
  # ends on the west side, where its scan_out pin is
  set bottom [lindex $members 0 2]
  set top [lindex $members end 2]
  set bands [expr {max(2, 2 * int(ceil(($top - $bottom) / double(2 * $band_height))))}]
  set height [expr {($top - $bottom) / double($bands) + 1}]
  set ordered {}
  for {set band 0} {$band < $bands} {incr band} {
    set row {}
    foreach member $members {
      set index [expr {int(([lindex $member 2] - $bottom) / $height)}]
      if {$chain == 0} {
        set index [expr {$bands - 1 - $index}]
      }
      if {$index == $band} {
        lappend row $member
      }
    }
    set row [lsort -integer -index 1 $row]
    if {$band % 2} {
      set row [lreverse $row]
    }
    foreach member $row {
      lappend ordered [lindex $member 0]
    }
  }
  if {$chain == 0} {
    set ordered [concat [list $first $second] $ordered]
  }
  lappend chains $ordered
}

# stitch
set scan_enable [port_fanout_net $block scan_en]
foreach ordered $chains chain {0 1} {
  set previous [port_fanout_net $block "scan_in\[$chain\]"]
  foreach inst $ordered {
    set enable [$inst findITerm SCE]
    set data [$inst findITerm SCD]
    $enable disconnect
    $enable connect $scan_enable
    $data disconnect
    $data connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[llength $ordered]_[$inst getId]"]
      $q connect $previous
    }
  }

  # the RTL ties scan_out low: move the tie's load, port or output buffer, onto the last flop
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set load $bterm
  set net [$bterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      break
    }
    set load [input_iterm [$driver getInst]]
    set net [$load getNet]
  }
  $load disconnect
  $load connect $previous
  if {$driver ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  puts "scan: chain $chain has [llength $ordered] flops, scan_in\[$chain\] to scan_out\[$chain\]"
}
