# Diodes before routing. The partition's abstract has no antenna values, so a diode goes beside each
# partition input and beside each of the top's gates that a partition drives. Each partition has its
# own diode beside each of its inputs, which also covers the nets left out here. A bus between two
# partitions is a straight wire of 4.5 um across a channel, which has no rows: its diode would be
# legalized into the service channel and drag the bus there. The scan chains between partitions
# run up the service channel from west pin to west pin and keep theirs. A net that a tie drives is
# joined to the tie's diffusion on its lowest metal. Nets that span under 50 um get none either: at
# P0's pin column, where the launch and receive registers sit beside the pins, their diodes crowded
# the most congested corner of the strip.
source [file dirname $::env(TOP_FLOW_DIR)]/common/diodes.tcl

proc net_span {net} {
  set xs {}
  set ys {}
  foreach other [$net getITerms] {
    lassign [$other getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]) / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc needs_no_diode {iterm} {
  set net [$iterm getNet]
  if {[llength [$net getBTerms]] == 0 && [net_span $net] < 50.0} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal] && [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} { return 1 }
  }
  foreach other [$net getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "corr_part"} { return 0 }
  }
  set west [[[$iterm getInst] getBBox] xMin]
  return [expr {[llength [$net getBTerms]] == 0 && [[$iterm getBBox] xMin] > $west + 1000}]
}

set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_part"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [needs_no_diode $iterm]} continue
    set pins {}
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    } else {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] eq "CORE"} { lappend pins $load }
      }
    }
    foreach pin $pins {
      set box [$pin getBBox]
      set name "antenna_[incr count]"
      set cell [odb::dbInst_create $block $diode $name]
      $cell setLocation [$box xMin] [$box yMin]
      $cell setPlacementStatus PLACED
      [$cell findITerm A] connect $net
    }
  }
}
lassign [add_input_diodes input_diode] pins gates
set srams [add_macro_input_diodes $::env(CODE_SRAM) sram_diode]
global_connect
detailed_placement
lassign [drop_distant_diodes 20] kept dropped
puts "antennas: $count diodes at the partition pins, $srams at the code SRAMs' inputs, $pins at the top's input pins and $gates beside the gates behind them; $dropped of the SRAM and gate diodes over 20 um away taken out"
