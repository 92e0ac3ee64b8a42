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
# crowded north strip. Then ask the preload outputs for 12 ps more hold than the rest in this stage's
# repair. Their registers hang on the north taps, whose routed trunks come out faster than the global
# routes, and on the routed top of commit 39ce5f5 all 187 endpoints under the post-route repair's
# 3 ps margin were preload outputs (worst -5.7 ps), for which that repair inserted 1,779 hold buffers
set preload_hold_extra 12.0
proc level_after_global_route {} {
  global core_arrival preload_hold_extra
  level_clock_balance global_routing
  set outputs [get_ports {preload0_valid preload0_data* preload0_mask* preload0_wave* preload0_sgpr* preload0_err
    preload1_valid preload1_data* preload1_mask* preload1_wave* preload1_sgpr* preload1_err}]
  set_output_delay {*}$core_arrival -min [expr {-$preload_hold_extra}] $outputs
  puts "grt: [llength $outputs] preload outputs repaired to [format %.0f $preload_hold_extra] ps more hold"
}
