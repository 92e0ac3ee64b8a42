# Global route stage
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 07_cts
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source flow/$level.grt.tcl
foreach adjustment $route_adjustments {
  set_global_routing_layer_adjustment {*}$adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $build/reports/08_grt.congestion.rpt -allow_congestion
estimate_parasitics -global_routing
constrain_on_wires
estimate_parasitics -global_routing

# Repair on routed estimates, then route the touched nets again
global_route -start_incremental
# Level's own step on the global routes
if {[llength [info procs level_after_global_route]]} {
  level_after_global_route
}
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin

# Give the setup slack beyond the margin to power, by higher thresholds and smaller drives
if {$power_recovery > 0} {
  repair_timing -recover_power $power_recovery -setup_margin $setup_margin
}
repair_hold $hold_margin $port_hold_margin
detailed_placement
file delete -force $build/reports/08_grt.congestion.rpt
global_route -end_incremental -congestion_report_file $build/reports/08_grt.congestion.rpt -allow_congestion
check_placement -verbose

estimate_parasitics -global_routing
report_stage 08_grt
write_db $build/08_grt.odb
