# Global routing leaves 100 to 190 gcells over capacity, at the service channel's foot beside P0's
# pin column and at the west mouth of the gap between the code SRAMs, and detailed routing is left
# to resolve them. Every global_route of the session therefore accepts congestion, the incremental
# ones of the flow's own scripts and of the ECO too.
# The flag is given at the incremental start too: the router keeps the setting of its last call,
# and detailed placement between start and end reroutes the nets of the cells that it moves with
# it (GRT-0232 amid the route step's legalization, after its timing repair of try T).
if {[info commands global_route_checked] eq ""} {
  rename global_route global_route_checked
  proc global_route {args} {
    return [global_route_checked {*}$args -allow_congestion]
  }
}

# Antenna repair reroutes its diodes' nets with the same check, and detailed routing then refuses
# the congested guides (DRT-0352), so it accepts the congestion too.
if {[info commands repair_antennas_checked] eq ""} {
  rename repair_antennas repair_antennas_checked
  proc repair_antennas {args} {
    return [repair_antennas_checked {*}$args -allow_congestion]
  }
}
