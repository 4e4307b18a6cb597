# Bands of the strip that the code SRAMs divide. The two code SRAMs span the strip from x 294 um
# to its east edge, one above the other, and they block Metal1 to Metal4, so a clock wire between
# a point south of the lower SRAM, one in the gap between them and one north of the upper SRAM has
# to cross an SRAM on Metal5, or go round its west end. The register tree's branch buffers drove
# flops across both SRAMs (clknet_5_26_0_clk_regs of try S2: 1.8 mm of wire, 811 ps of slew at
# u_phase_loop.peak_word[9]/CLK at the typical corner), and so did FIFO leaves and host_clk
# leaves. A point west of the SRAMs, in the column that joins the bands, is in band w; any other
# point's band is the number of code SRAMs below it (0 south, 1 the gap, 2 north).
proc code_sram_boxes {} {
  set boxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::env(CODE_SRAM)} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] != 2} {
    error "code SRAMs: expected two, found [llength $boxes]"
  }
  return $boxes
}

proc clock_band {x y} {
  set block [ord::get_db_block]
  set reach [expr {10 * [$block getDbUnitsPerMicron]}]
  if {![info exists ::clock_band_boxes]} {
    set ::clock_band_boxes [code_sram_boxes]
  }
  set band 0
  foreach box $::clock_band_boxes {
    lassign $box x0 y0 x1 y1
    if {$x < $x0 - $reach} {
      return w
    }
    if {$y > ($y0 + $y1) / 2} {
      incr band
    }
  }
  return $band
}

# Two points that lie in different bands, neither of them west of the SRAMs, have an SRAM
# between them.
proc across_sram {band_a band_b} {
  return [expr {$band_a ne $band_b && $band_a ne "w" && $band_b ne "w"}]
}

# A buffer on the input net drives a group of sinks ({x y iterm} each). It sits at the sink nearest
# the group's middle, since the middle itself may lie over an SRAM.
proc add_group_buffer {master inst_name net_name input group} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $inst_name]
  set net [odb::dbNet_create $block $net_name]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $net
  set sum_x 0
  set sum_y 0
  foreach sink $group {
    lassign $sink x y iterm
    $iterm disconnect
    $iterm connect $net
    incr sum_x $x
    incr sum_y $y
  }
  set mid_x [expr {$sum_x / [llength $group]}]
  set mid_y [expr {$sum_y / [llength $group]}]
  set nearest [lindex [lsort -integer -index 0 [lmap sink $group {
    lassign $sink x y
    list [expr {abs($x - $mid_x) + abs($y - $mid_y)}] $x $y
  }]] 0]
  $inst setLocation [lindex $nearest 1] [lindex $nearest 2]
  $inst setPlacementStatus PLACED
  return $inst
}

# Every clock net whose driver lies across a code SRAM from some of its flops or clock gates gets a
# buffer in each band of those sinks, at the sink nearest their middle, and the buffer drives
# them; the wire over the SRAM then has one buffer input at its end. Buffers of the tree, the
# partitions' and the SRAMs' clock pins stay on their nets. Returns the buffers added.
proc split_clock_bands {} {
  set block [ord::get_db_block]
  set buffer_master [[ord::get_db] findMaster sg13g2_buf_4]
  set added 0
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    lassign [$driver getAvgXY] found x y
    set home [clock_band $x $y]
    set groups [dict create]
    set near {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} continue
      lassign [$iterm getAvgXY] found x y
      set band [clock_band $x $y]
      if {![across_sram $home $band]} {
        lappend near [list $x $y $iterm]
      } elseif {![string match sg13g2_buf_* [$master getName]]} {
        dict lappend groups $band [list $x $y $iterm]
      }
    }
    if {![dict size $groups]} continue
    incr split
    # The sinks on the driver's side, tree buffers among them, get a buffer too, so that every
    # sink of the net sees one. Left on the net, they ran ahead of the banded ones: the host_clk
    # port registers in the gap were 0.386 ns later than that clock's mean at the slow corner in
    # release 1.1.
    if {[llength $near]} {
      dict set groups near $near
    }
    dict for {band group} $groups {
      add_group_buffer $buffer_master "[[$driver getInst] getName]_band$band" "[$net getName]_band$band" $net $group
      incr added
    }
  }
  puts "clock bands: $split clock nets drove sinks across a code SRAM, $added band buffers added"
  return $added
}
