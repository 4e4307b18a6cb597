# Metal1 to Metal5 on the site and row grid, since the platform's own tracks miss the cells' pins
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
# The LEF gives TopMetal1 a pitch of 2.28, but its width and spacing of 1.64 need 3.28. At 2.28
# global routing counted twice the tracks that exist, filled the TopMetal1 columns over the code
# SRAMs, and detailed routing left 1,500 shorts there.
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 3.28 -y_offset 1.46 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
