source [file join [file dirname [file dirname [info script]]] common diodes.tcl]

lassign [add_input_diodes input_diode] pins gates
set srams [add_macro_input_diodes $::env(PART_SRAM) sram_diode]
global_connect
detailed_placement
lassign [drop_distant_diodes 20] kept dropped
check_placement -verbose
puts "diodes: $pins input pins, $gates gates behind them, $srams SRAM inputs; $dropped of the latter two over 20 um away taken out"
