# The ECO's database comes in by DEF. Read back from the ECO session's own .odb, each new instance
# took longer than the last, and filler_placement had not ended after twenty minutes, where the
# same design read from DEF fills in a fifth of a second.
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_FILL_DEF)

filler_placement $::env(FILL_CELLS)
check_placement

# supplies, as the grid has them
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

write_db $::env(ECO_FILL_OUT)
