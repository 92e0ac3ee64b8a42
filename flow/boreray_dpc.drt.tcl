# Top detailed route settings

# The channel crossings leave the router hundreds of violations after its first rounds, and it stopped
# after 10 rounds at 623 when they fell slowly. A time limit keeps it trying new starts while they gain
set route_iterations 64
set route_options {-droute_time_limit 2700}
