# repair_timing can string dozens of rebuffer cells one after another on a side path and then
# fail on that path (a chain of 37 on a lag accumulator after placement, 183 cells after the
# tree). The chained cells are taken out and setup is repaired again without rebuffering.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} {
      continue
    }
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
    estimate_parasitics -placement
    repair_timing_helper -setup -sequence unbuffer,sizeup,swap,clone,split
  }
}
