# Cells that keep their master and their place through the repairs
# A level's plan may fix cells whose size and place the specification bounds: the partition's bus
# registers carry the integer property bus_cell from bus_registers.tcl (Correlator specification,
# Port budgets). In the second plan's trial builds, setup repair after the clock tree sized
# u_downlink.smp_q[0] up to sg13g2_sdfrbpq_2 for its net to the feedthrough output, and design
# repair at placement did the same. So the repairs that size cells keep them at their masters:
# - setup repair sees them as dont-touch, and buffers a register's long output net instead. The
#   flag is stored in the database, and the tree builder does not connect a dont-touch register
#   (ODB-0370), so every step clears it before it writes.
# - design repair cannot work with them dont-touch, since it buffers nets in front of their scan
#   pins and insert_buffer stops at a dont-touch load (RSZ-3006), so the larger drives of their
#   masters are dont-use while it runs.
# - hold repair sees them free, since its delay cells go at their D pins and it leaves a
#   dont-touch register's pins alone; it inserts cells and sizes none of them.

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

# the larger drives of the kept cells' masters, out of design repair while on is 1
proc keep_sizes {property on} {
  set used {}
  foreach inst [kept_cells $property] {
    dict set used [[$inst getMaster] getName] 1
  }
  set masters {}
  foreach name [dict keys $used] {
    if {[regsub {_[0-9]+$} $name {_*} pattern]} {
      foreach cell [get_lib_cells */$pattern] {
        if {![dict exists $used [get_name $cell]]} {
          dict set masters [get_name $cell] 1
        }
      }
    }
  }
  foreach name [dict keys $masters] {
    if {$on} {
      set_dont_use [get_lib_cells */$name]
    } else {
      unset_dont_use [get_lib_cells */$name]
    }
  }
  puts "keep: [dict keys $masters] [expr {$on ? {out of} : {back in}}] design repair"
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
