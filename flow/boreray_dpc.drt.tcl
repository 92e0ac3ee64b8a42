# Top detailed route settings

# The channel crossings leave the router many violations after its first rounds, and they fell in later
# rounds: a top layout with 332 violations after 12 iterations had 86 after 24 more, at about 25 s an
# iteration. The route runs 36 iterations
set route_iterations 36
