# Cells that keep their master and their place through the repairs
# A level's plan may fix cells whose size and place the specification bounds: the partition's bus
# registers carry the integer property bus_cell from bus_registers.tcl (Correlator specification,
# Port budgets). Design repair and setup repair see them as dont-touch, so that they buffer a
# register's long output net rather than size the register up; in the second plan's trial builds,
# setup repair after the clock tree sized u_downlink.smp_q[0] up to sg13g2_sdfrbpq_2 for its net to
# the feedthrough output. Hold repair sees them free again, since its delay cells go at their D
# pins and it leaves a dont-touch register's pins alone. The flag is stored in the database, and
# the tree builder does not connect a dont-touch register (ODB-0370), so every step clears it
# before it writes.

proc kept_cells {property} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[odb::dbIntProperty_find $inst $property] ne "NULL"} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    error "keep: no cell carries the property $property"
  }
  return $cells
}

proc keep_cells {property on} {
  set cells [kept_cells $property]
  foreach inst $cells {
    $inst setDoNotTouch $on
  }
  puts "keep: [llength $cells] cells of $property [expr {$on ? {held} : {released}}]"
}

# Antenna repair marks the cell of every gate that it gives a diode as PLACED, fixed or not, so the
# kept cells are fixed again after it. None of them has moved.
proc refix_kept_cells {property} {
  set refixed 0
  foreach inst [kept_cells $property] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      incr refixed
    }
  }
  puts "keep: $refixed cells of $property fixed again"
}

# Setup repair with the kept cells held, then hold repair with them free. repair is the command
# that takes the flow's arguments of repair_timing, args those of the call: with -setup or -hold
# alone, only that half runs.
proc repair_timing_keeping {property repair args} {
  set rest [lsearch -all -inline -not -regexp $args {^-(setup|hold)$}]
  if {"-hold" ni $args} {
    keep_cells $property 1
    $repair -setup {*}$rest
    keep_cells $property 0
  }
  if {"-setup" ni $args} {
    $repair -hold {*}$rest
  }
}
