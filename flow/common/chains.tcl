# repair_timing can string dozens of rebuffer cells one after another on a side path and then
# fail on that path (a chain of 37 on a lag accumulator after placement, 183 cells after the
# tree). The chained cells are taken out and setup is repaired again without rebuffering.
# On the top, 342 chained cells after the tree held the phase loop's stage3 to stage4 path at
# -1.34 ns; with them taken out, this repair left -0.01 ns. parasitics is the estimate_parasitics
# flag of the stage. On global routes remove_buffers stopped the router with signal 11, so it
# serves before global routing only.
proc remove_rebuffer_chains {{parasitics -placement}} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
    set driver NULL
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        set driver [[$iterm getNet] getFirstOutput]
      }
    }
    if {$driver ne "NULL" && [string match rebuffer* [[$driver getInst] getName]]} {
      lappend chained [$inst getName]
    }
  }
  puts "rebuffer chains: [llength $chained] chained cells"

  # remove_buffers with no names would strip every buffer, the clock tree too
  if {[llength $chained]} {
    remove_buffers {*}$chained
    estimate_parasitics $parasitics
    repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
  }
}
