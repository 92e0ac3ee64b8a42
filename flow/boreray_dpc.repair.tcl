# Top repair settings

# Route the repaired nets with time to spare for the crowded channel crossings
set repair_route_iterations 20
set repair_route_options {-droute_time_limit 900}
