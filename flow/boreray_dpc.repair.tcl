# Top repair settings

# Mend hold to a small margin only: at 10 ps the repair put 1,380 hold buffers into the routed top and
# touched 2,279 nets, whose new routes left 1,079 violations
set repair_hold_margin 3

# Route the repaired nets again with time to spare for the crowded channel crossings
set repair_route_iterations 20
set repair_route_again_seconds 900
