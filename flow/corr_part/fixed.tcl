# The bus registers fixed again after antenna repair (keep.tcl)
source [file join [file dirname [file dirname [info script]]] common keep.tcl]
refix_kept_cells bus_cell
