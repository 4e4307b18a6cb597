set mode $::env(SLACK_MODE)
set corner $::env(SLACK_CORNER)

# libraries of the corner, as flat timing reads them
set cell_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set sram_corner [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
if {$::env(SLACK_LIBERTY) eq "kit"} {
  set cell_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
  set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
} else {
  set cell_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
  set sram_dir $cell_dir
}
read_liberty $cell_dir/sg13g2_stdcell_$cell_corner.lib
foreach macro {RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist} {
  read_liberty $sram_dir/${macro}_$sram_corner.lib
}

# both levels, the partition's parasitics once for each instance
read_verilog $::env(SLACK_PART_NETLIST)
read_verilog $::env(SLACK_TOP_NETLIST)
link_design -no_black_boxes corr_top
if {$::env(SLACK_TOP_SPEF) ne ""} {
  read_spef $::env(SLACK_TOP_SPEF)
}
set parts {u_part0 u_part1 u_part2 u_part3}
foreach part $parts {
  read_spef -path $part $::env(SLACK_PART_SPEF)
}

if {$::env(SLACK_PROPAGATED)} {
  set ::clock_tree_built 1
}
read_sdc constraints/corr_top.$mode.sdc
if {$::env(SLACK_PROPAGATED)} {
  set_propagated_clock [all_clocks]
}

# hops, each named by the pins that it enters
proc pins {names} {
  return [get_pins $names]
}
set hops {}
if {$mode eq "func"} {
  foreach {bus port} {sample smp code code control ctl phase phase} {
    lappend hops $bus "top > P0" [pins "u_part0/${port}_in\[*\]"]
    foreach from {0 1 2} to {1 2 3} {
      lappend hops $bus "P$from > P$to" [pins "u_part$to/${port}_in\[*\]"]
    }
  }
  foreach {bus port} {dump dump peak peak readout rd} {
    foreach from {3 2 1} to {2 1 0} {
      lappend hops $bus "P$from > P$to" [pins "u_part$to/${port}_in\[*\]"]
    }
    lappend hops $bus "P0 > top" [pins "u_part0/${port}_out\[*\]"]
  }
  foreach to {0 1 2 3} {
    lappend hops rst_n "rst_n > P$to" [pins u_part$to/rst_n]
  }
} else {
  lappend hops "scan chains" "top > P0" [pins {u_part0/scan_in[*]}]
  foreach from {0 1 2} to {1 2 3} {
    lappend hops "scan chains" "P$from > P$to" [pins "u_part$to/scan_in\[*\]"]
  }
  lappend hops "scan chains" "P3 > top" [pins {u_part3/scan_out[*]}]
}

# worst slack through the hop's pins; none where nothing is timed (rst_n has no hold check)
set out [open $::env(SLACK_CSV) a]
foreach {bus hop through} $hops {
  set row [list $bus $hop $mode $corner]
  set paths {}
  foreach side {max min} {
    set worst ""
    foreach end [find_timing_paths -through $through -path_delay $side -group_path_count 1] {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq ""} {
      lappend row none
      lappend paths ""
    } else {
      lappend row [format %.3f [get_property $worst slack]]
      lappend paths "[get_full_name [get_property $worst startpoint]] -> [get_full_name [get_property $worst endpoint]]"
    }
  }
  puts $out [join [concat $row $paths] ,]
  puts [format "slack %-8s %-13s %-5s %-4s setup %8s  hold %8s" $bus $hop $mode $corner {*}[lrange $row 4 5]]
}
close $out
puts "bus plan slack: $mode at $corner"
