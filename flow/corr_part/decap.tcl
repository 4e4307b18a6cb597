# Decap goes in before detailed routing, where it leaves Metal1 clean, and FILL_CELLS holds none.
# The kit rates no decap cell, so with zero ratings insert_decap fills every gap that takes one.
# Only the eight-site cell is used, so that shorter gaps stay free for the antenna repair after
# routing, whose diodes take three sites. With decap_4 in every gap as well, the diodes of the
# first routed run landed up to 90 um from their gates and one net was never repaired.
analyze_power_grid -net VDD
insert_decap -target_cap 0 -cells {sg13g2_decap_8 0.0}
global_connect
