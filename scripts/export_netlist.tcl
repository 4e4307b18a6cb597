set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(EXPORT_ODB)
set block [ord::get_db_block]
set out $::env(EXPORT_DIR)

# A net named like an instance (the tree's clock_delay_N) makes OpenSTA read the SPEF node NET:1
# as a pin of that instance and drop the net's parasitics, so such nets are renamed in the view.
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [$inst getName] 1
}
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $instances $name] && ![llength [$net getBTerms]]} {
    set suffix 1
    while {[$block findNet ${name}_net$suffix] ne "NULL"} {
      incr suffix
    }
    $net rename ${name}_net$suffix
    incr renamed
  }
}
puts "export: $renamed nets renamed apart from instances"

# netlist, without cells that have no signal pin (fill, decap)
set physical {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [[$inst getMaster] getName] [$inst getMaster]
}
dict for {name master} $masters {
  set signals 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      incr signals
    }
  }
  if {!$signals} {
    lappend physical $name
  }
}
if {[llength $physical]} {
  write_verilog -remove_cells $physical $out/[$block getName].v
} else {
  write_verilog $out/[$block getName].v
}
puts "export: [$block getName] netlist, [llength [$block getInsts]] instances, left out: [lsort $physical]"

# parasitics
# Extracted with the kit's nominal rules once routed, estimated from placement before that. The
# slow and fast corners take 12% more and 12% less capacitance, as in the partition's ECO.
switch $::env(EXPORT_PARASITICS) {
  none {
    exit 0
  }
  extract {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
    write_spef $out/nominal.spef
  }
  estimate {
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    estimate_parasitics -placement -spef_file $out/nominal.spef
  }
  default {
    error "export: unknown parasitics $::env(EXPORT_PARASITICS)"
  }
}

set in [open $out/nominal.spef]
set nominal [read $in]
close $in
if {![regexp -line {^\*C_UNIT\s+(\S+)\s+(\S+)\s*$} $nominal line value unit]} {
  error "export: no C_UNIT line in $out/nominal.spef"
}
foreach {corner scale} {slow 1.12 fast 0.88} {
  set spef [open $out/${corner}.spef w]
  puts -nonewline $spef [string map [list $line "*C_UNIT [expr {$value * $scale}] $unit"] $nominal]
  close $spef
}
file delete $out/nominal.spef
puts "export: [$block getName] parasitics ($::env(EXPORT_PARASITICS)), slow and fast"
