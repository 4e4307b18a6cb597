# Design repair and setup repair at placement leave the bus registers at their planned masters
# (keep.tcl); resize.tcl releases them before the step writes its database.
source [file join [file dirname [file dirname [info script]]] common keep.tcl]
keep_cells bus_cell 1
source [file join [file dirname [info script]] port_buffers.tcl]
