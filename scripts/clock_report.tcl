# Insertion delay is the late arrival of the rising clock edge, with the SDC's derates. Before the
# top has a tree the clocks are propagated here anyway, through its unbuffered clock nets.
if {!$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
  puts "clocks: the top has no tree at this stage, so its clock nets are unbuffered"
}

proc arrival_summary {label pins {reference ""}} {
  set times {}
  foreach pin $pins {
    set time [get_property $pin arrival_max_rise]
    if {$time eq "" || abs($time) > 1e20} {
      fail "clocks: no arrival at [get_full_name $pin]"
      continue
    }
    if {$reference ne ""} {
      set time [expr {$time - $reference}]
    }
    lappend times $time
  }
  if {![llength $times]} {
    fail "clocks: no pins for $label"
    return
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  puts [format "clock %-28s %6d pins  min %6.3f  max %6.3f  mean %6.3f  skew %6.3f ns" \
    $label [llength $times] $low $high $mean [expr {$high - $low}]]
  set ::arrival_spread [expr {$high - $low}]
  return $mean
}

# clock pins by level, registers and SRAMs apart
foreach clock {clk host_clk} {
  set groups [dict create]
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    set name [get_full_name $pin]
    set part [expr {[regexp {^(u_part\d)/} $name -> found] ? $found : "top"}]
    set kind [expr {[string match RM_* [get_property [$pin instance] ref_name]] ? "SRAMs" : "registers"}]
    dict lappend groups "$part $kind" $pin
  }
  if {![dict size $groups]} {
    fail "clocks: $clock reaches no register"
    continue
  }
  set top_spread ""
  foreach key [lsort [dict keys $groups]] {
    arrival_summary "$clock $key" [dict get $groups $key]
    if {$key eq "top registers"} {
      set top_spread $::arrival_spread
    }
  }

  # the bound on the top's own registers (Correlator specification, Clocks, modes and resets)
  if {$clock eq "clk"} {
    set bound [dict get {slow 0.30 fast 0.20} $::corner]
    if {$top_spread eq ""} {
      fail "clocks: clk reaches no register of the top"
    } else {
      puts [format "clock clk top registers spread %.3f ns, bound %.2f ns" $top_spread $bound]
      # The bound is not yet met (README, open items), so only make clock-spread judges it.
      set message [format "clocks: the top's registers on clk arrive %.3f ns apart, over the bound of %.2f ns" $top_spread $bound]
      if {$top_spread > $bound && $::env(FLAT_SPREAD_BOUND)} {
        fail $message
      } elseif {$top_spread > $bound} {
        puts "$message, judged by make clock-spread"
      }
    }
  }
  if {$clock ne "clk"} {
    continue
  }
  arrival_summary "clk all registers" [concat {*}[dict values [dict filter $groups key *registers]]]

  # each partition's clk pin, as the arrival at the first cells inside it
  set pin_means {}
  foreach part {u_part0 u_part1 u_part2 u_part3} {
    set entry {}
    foreach pin [get_pins -quiet -of_objects [get_nets $part/clk]] {
      if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"} {
        lappend entry $pin
      }
    }
    set pin_mean [arrival_summary "clk $part pin" $entry]
    if {$pin_mean ne "" && [dict exists $groups "$part registers"]} {
      arrival_summary "clk $part from pin" [dict get $groups "$part registers"] $pin_mean
    }
    lappend pin_means $pin_mean
  }

  # The port budgets leave 0.107 ns for the channel and the clock difference of neighbours.
  if {[llength [lsearch -all -exact $pin_means ""]] == 0} {
    set spread [expr {[tcl::mathfunc::max {*}$pin_means] - [tcl::mathfunc::min {*}$pin_means]}]
    puts [format "clock clk partition pins spread %.3f ns, budget 0.107 ns" $spread]
    if {$spread > 0.107} {
      fail [format "clocks: the partitions' clk pins arrive %.3f ns apart, over the budget of 0.107 ns" $spread]
    }
  }
}
