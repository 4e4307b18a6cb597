# The inputs outside the buses get their port buffers first: insert_buffer does not place a buffer
# before a dont-touch load (RSZ-3006, on scan_en, whose loads include the bus registers' SCE pins).
# Then design repair and setup repair at placement leave the bus registers at their planned
# masters (keep.tcl); resize.tcl releases them before the step writes its database.
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [file dirname [info script]]] common keep.tcl]
keep_cells bus_cell 1
