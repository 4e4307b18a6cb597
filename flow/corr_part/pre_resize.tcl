# The inputs outside the buses get their port buffers before design repair at placement, and the
# repairs keep the bus registers at their planned masters from here on (keep_repairs.tcl).
source [file join [file dirname [info script]] port_buffers.tcl]
source [file join [file dirname [info script]] keep_repairs.tcl]
