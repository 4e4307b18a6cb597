set here [file dirname [info script]]
source $here/scan_replace.tcl
source $here/pins.tcl
