# Rows keep a micron from the macros at the sides and just clear them above and below, so that
# no rail reaches into a macro while every channel keeps five rows.
cut_rows -halo_width_x 1.0 -halo_width_y 0.3
