# Decap goes in before detailed routing, where it leaves Metal1 clean, and FILL_CELLS holds none.
# The kit rates no decap cell, so with zero ratings insert_decap fills every gap that takes one.
analyze_power_grid -net VDD
insert_decap -target_cap 0 -cells {sg13g2_decap_8 0.0 sg13g2_decap_4 0.0}
global_connect
