# shared ties of the flops' reset pins
# Every flop of the kit has a reset pin, and one without a reset gets RESET_B tied high. The
# flow's repair_tie_fanout gives each such pin a tie cell of its own (its -max_fanout does not
# share them): 1,911 ties of 7.26 um2, 13,900 um2 or 5.5% of the top's cells at the floorplan.
# Here the flops of one register, named alike but for the bit index and so placed together,
# share a tie in runs of up to 8, the kit's fanout limit. Global placement then puts each tie
# among its flops. Sourced from the floorplan step, before any cell is placed.
set block [ord::get_db_block]
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_tiehi"} continue
  set net [[$inst findITerm L_HI] getNet]
  if {$net eq "NULL"} continue
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} { lappend loads $iterm }
  }
  if {[llength $loads] != 1 || [[lindex $loads 0] getMTerm] eq "NULL"} continue
  set load [lindex $loads 0]
  if {[[$load getMTerm] getName] ne "RESET_B"} continue
  set name [[$load getInst] getName]
  # the database escapes the brackets of a bit index
  if {![regexp {^(.*?)\\?\[([0-9]+)\\?\]([^\[\]]*)$} $name -> prefix index suffix]} continue
  dict lappend registers "$prefix\[\]$suffix" [list $index $load $inst]
}

set kept 0
set removed 0
dict for {register bits} $registers {
  set bits [lsort -integer -index 0 $bits]
  for {set first 0} {$first < [llength $bits]} {incr first 8} {
    set run [lrange $bits $first [expr {$first + 7}]]
    set shared [[lindex $run 0 1] getNet]
    foreach bit [lrange $run 1 end] {
      lassign $bit index load tie
      set old_net [$load getNet]
      $load disconnect
      $load connect $shared
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $old_net
      incr removed
    }
    incr kept
  }
}
if {$kept == 0} {
  error "ties: no flop reset pin with a tie of its own"
}
puts "ties: reset pins of [expr {$kept + $removed}] flops on $kept ties, $removed ties removed"
