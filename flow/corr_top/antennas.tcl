# The partition's abstract has no antenna values, so a diode goes beside each partition input
# and beside each of the top's gates that a partition drives, before routing.
set block [ord::get_db_block]
set diode [[ord::get_db] findMaster sg13g2_antennanp]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "corr_part"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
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
global_connect
detailed_placement
puts "antennas: $count diodes at the partition pins"
