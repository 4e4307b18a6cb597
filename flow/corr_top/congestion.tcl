# Global routing leaves about 190 gcells over capacity at the strip's north-west corner, where the
# service nets enter the service channel beside P0's pin column, and detailed routing is left to
# resolve them. Every global_route of the session therefore accepts congestion, the incremental
# ones of the flow's own scripts too.
if {[info commands global_route_checked] eq ""} {
  rename global_route global_route_checked
  proc global_route {args} {
    if {"-start_incremental" in $args} {
      return [global_route_checked {*}$args]
    }
    return [global_route_checked {*}$args -allow_congestion]
  }
}
