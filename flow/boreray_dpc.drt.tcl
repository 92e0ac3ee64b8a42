# Top detailed route settings

# The channel crossings leave the router hundreds of violations, and its first call stopped after 10
# rounds at 623 because they fell slowly. A second call with a time limit goes on with new starts
set route_iterations 64
set route_again_seconds 1800
