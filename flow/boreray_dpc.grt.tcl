# Top global route settings

# Keep most tracks, because the channels carry wires only
set route_adjustments {
  {M2 0.20}
  {M3 0.10}
  {M4 0.05}
  {M5 0.05}
  {M6 0.05}
  {M7 0.05}
}

# Balance the clock again on the global routes, which are slower than the placement's estimate in the
# crowded north strip
proc level_after_global_route {} {
  level_clock_balance global_routing
}
