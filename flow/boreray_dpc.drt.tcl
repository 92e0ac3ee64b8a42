# Top detailed route settings

# The channel crossings leave the router hundreds of violations. Its first call stops once they fall
# slowly (623 after 10 rounds), and a second call with a time limit made them worse (943), so the
# route ends there and the violations are counted
set route_iterations 64
