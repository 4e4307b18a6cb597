source [file join [file dirname [file dirname [info script]]] common diodes.tcl]

lassign [add_input_diodes input_diode] pins gates
set srams [add_macro_input_diodes $::env(PART_SRAM) sram_diode]
global_connect
detailed_placement
check_placement -verbose
puts "diodes: $pins input pins, $gates gates behind them, $srams SRAM inputs"
