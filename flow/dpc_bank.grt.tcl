# Bank global route settings

# Keep room on the lower layers for pin access
set route_adjustments {
  {M2 0.35}
  {M3 0.25}
  {M4 0.15}
  {M5 0.05}
  {M6 0.05}
}
