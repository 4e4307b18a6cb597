source [file join [file dirname [file dirname [info script]]] common chains.tcl]

# SRAM clock pins onto the register tree
# Each goes on the nearest leaf net that still has room under the fanout limit of 8, so that
# it is clocked like the registers beside it. Gated branches are left out.
proc register_tree_leaves {net} {
  set leaves {}
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match sg13g2_buf_* [$master getName]]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend leaves {*}[register_tree_leaves [$out getNet]]
        }
      }
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm SCD] ne "NULL"} {
      incr sinks
    }
  }
  if {$sinks} {
    lappend leaves $net
  }
  return $leaves
}

set leaves [register_tree_leaves [[[ord::get_db_block] findBTerm clk] getNet]]
foreach pin $::sram_clocks {
  lassign [$pin getAvgXY] found x y
  set best NULL
  foreach net $leaves {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [llength [$net getITerms]] > 8} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "sram clocks: no leaf of the register tree has room for [[$pin getInst] getName]"
  }
  $pin connect $best
  puts "sram clocks: [[$pin getInst] getName] on [$best getName], [format %.1f [expr {$best_distance / 1000.0}]] um from its driver"
}

# Port budgets count from the mean clock arrival once the tree exists, so the SDC is read again
# with the tree marked built before timing is repaired. SDC_FILE is gone at this stage, hence
# PART_SDC_FILE.
set ::clock_tree_built 1
source $::env(PART_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
remove_rebuffer_chains
repair_timing_helper -hold
detailed_placement
check_placement -verbose
