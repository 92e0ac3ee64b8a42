# Top repair settings

# Mend hold to a small margin only: at 10 ps the repair put 1,380 hold buffers into the routed top and
# touched 2,279 nets, whose new routes left 1,079 violations
set repair_hold_margin 3
set repair_route_iterations 20

# Balance the clock a third time on the routed wires, whose trunks came out 18 to 46 ps faster than on
# the global routes, the longest the most
proc level_after_route {} {
  level_clock_balance extracted
}
