# Top detailed route settings

# Bound the route: with the channel crossings still short of tracks, the violations stopped falling
# near 700 after 9 of the default 64 iterations, so the route ends at 12 and leaves them to be counted
set route_iterations 12
