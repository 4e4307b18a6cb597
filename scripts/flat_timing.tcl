set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL: $message"
}

# libraries of the corner
# The flow and sign-off read the platform's copy of the cell Liberty (revision 0.1.3). The kit's
# own is a later revision (0.1.4) with slower cells, which FLAT_LIBERTY=kit selects.
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
switch $::env(FLAT_LIBERTY) {
  platform {
    set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
    set sram_dir $cell_dir
  }
  kit {
    set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
    set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
  }
  default {
    fail "unknown FLAT_LIBERTY $::env(FLAT_LIBERTY)"
    exit 1
  }
}
read_liberty $cell_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}
puts "liberty: [file join $cell_dir sg13g2_stdcell_$cell_corner.lib]"

# both levels, the partition linked under the top four times
read_verilog $::env(FLAT_PART_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes corr_top
set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  set cell [get_cells $part]
  if {[llength $cell] != 1 || ![get_property $cell is_hierarchical]} {
    fail "$part is not linked to the partition's netlist"
  }
}

# parasitics, the partition's once for each instance
read_spef $::env(FLAT_TOP_SPEF)
foreach part $parts {
  read_spef -path $part $::env(FLAT_PART_SPEF)
}

# Drivers without parasitics count only where their net has a load. The tree builder's dummy
# loads (clkload*) drive nothing and are listed too.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set listed 0
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "no parasitic annotation report"
}
set unannotated {}
foreach line [lrange [split $annotation \n] 1 end] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [get_ports -quiet $name]
  }
  if {$pin eq ""} {
    fail "unannotated driver $name is not in the design"
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net in {"" NULL}} {
    continue
  }
  set connected 0
  set iterator [$net connected_pin_iterator]
  while {[$iterator has_next]} {
    incr connected [expr {![get_property [$iterator next] is_hierarchical]}]
  }
  $iterator finish
  if {$connected > 1} {
    lappend unannotated $name
  }
}
puts "parasitics: [expr {$listed - [llength $unannotated]}] unloaded drivers without parasitics, [llength $unannotated] loaded"
if {[llength $unannotated]} {
  fail "[llength $unannotated] loaded nets have no parasitics, such as [lrange $unannotated 0 4]"
}

# constraints of the mode, with the tree propagated once the top has one
if {$::env(FLAT_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/corr_top.$mode.sdc
if {$::env(FLAT_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# slack
# Port delays count from a register at the mean clock arrival. Flat, that mean takes in the
# partitions' registers, which sign-off at the top leaves inside the partitions' views, so port
# paths are only reported here and are judged by sign-off at the top.
group_path -name inputs -from [all_inputs]
group_path -name outputs -to [all_outputs]

foreach {check side} {setup max hold min} {
  set worst [dict create internal 1e30 ports 1e30]
  set total [dict create internal 0 ports 0]
  foreach group [sta::path_group_names] {
    set kind [expr {$group in {inputs outputs} ? "ports" : "internal"}]
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1] {
      dict set worst $kind [expr {min([dict get $worst $kind], [get_property $end slack])}]
    }
    foreach end [find_timing_paths -path_delay $side -path_group [list $group] -group_path_count 1000000 \
                   -endpoint_path_count 1 -slack_max 0] {
      dict set total $kind [expr {[dict get $total $kind] + [get_property $end slack]}]
    }
  }
  if {[dict get $worst internal] > 1e20} {
    fail "no constrained $check path"
    continue
  }
  foreach kind {internal ports} {
    set wns [dict get $worst $kind]
    if {$wns > 1e20} {
      set wns none
    } else {
      set wns [format %.3f $wns]
    }
    set note [expr {$kind eq "ports" ? ", judged at the top" : ""}]
    puts [format "%-6s %-5s %-5s %-8s WNS %8s ns  TNS %10.3f ns%s" $check $mode $corner $kind $wns \
      [dict get $total $kind] $note]
  }
  if {[dict get $worst internal] < 0} {
    fail "$check WNS [format %.3f [dict get $worst internal]] ns"
  }
}

report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -fields {slew cap input_pins} -digits 3 > $reports/hold.rpt

# partition boundaries
# Each crossing is named by the pins it enters. A downlink bus enters a partition at its south edge
# from the partition below (or the top), an uplink bus at its north edge from the one above, and
# P0's uplink outputs enter the top.
set downlink {smp_in code_in ctl_in phase_in}
set uplink {dump_in peak_in rd_in}
proc pins {part buses} {
  return [get_pins [lmap bus $buses { string cat $part/$bus {[*]} }]]
}
set crossings [list \
  "top > P0" "" u_part0 [pins u_part0 $downlink] \
  "P0 > P1" u_part0 u_part1 [pins u_part1 $downlink] \
  "P1 > P2" u_part1 u_part2 [pins u_part2 $downlink] \
  "P2 > P3" u_part2 u_part3 [pins u_part3 $downlink] \
  "P3 > P2" u_part3 u_part2 [pins u_part2 $uplink] \
  "P2 > P1" u_part2 u_part1 [pins u_part1 $uplink] \
  "P1 > P0" u_part1 u_part0 [pins u_part0 $uplink] \
  "P0 > top" u_part0 "" [pins u_part0 {dump_out peak_out rd_out}]]
if {$mode eq "shift"} {
  lappend crossings \
    "top > P0 scan" "" u_part0 [pins u_part0 scan_in] \
    "P0 > P1 scan" u_part0 u_part1 [pins u_part1 scan_in] \
    "P1 > P2 scan" u_part1 u_part2 [pins u_part2 scan_in] \
    "P2 > P3 scan" u_part2 u_part3 [pins u_part3 scan_in] \
    "P3 > top scan" u_part3 "" [pins u_part3 scan_out]
}

proc level {name} {
  return [expr {[regexp {^(u_part\d)/} $name -> part] ? $part : ""}]
}

set crossing_report [open $reports/crossings.rpt w]
foreach {label from to through} $crossings {
  foreach {check side} {setup max hold min} {
    set worst ""
    foreach end [find_timing_paths -through $through -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      fail "$label: no $check path"
      continue
    }
    set slack [get_property $worst slack]
    set start [get_full_name [get_property $worst startpoint]]
    set end [get_full_name [get_property $worst endpoint]]
    puts [format "crossing %-13s %-5s %8.3f ns  %s -> %s" $label $check $slack $start $end]
    if {[level $start] ne $from || [level $end] ne $to} {
      fail "$label: the worst $check path runs from $start to $end"
    }
    if {$slack < 0} {
      fail [format "%s: %s slack %.3f ns" $label $check $slack]
    }
    puts $crossing_report "$label, $check"
    sta::redirect_string_begin
    report_checks -through $through -path_delay $side -fields {slew cap input_pins} -digits 3
    puts $crossing_report [sta::redirect_string_end]
  }
}
close $crossing_report

if {$mode eq "func"} {
  source scripts/clock_report.tcl
}

if {[llength $failures]} {
  puts "FLAT TIMING FAIL: [llength $failures] failures in $mode at $corner"
  exit 1
}
puts "FLAT TIMING PASS: $mode at $corner"
