read_db $::env(PART_FILL_ODB)
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(PART_FILL_OUT)
