# Detailed route stage
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 08_grt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set route_iterations 64
set route_options {}
if {[file exists flow/$level.drt.tcl]} {
  source flow/$level.drt.tcl
}

detailed_route -output_drc $build/reports/09_drt.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 {*}$route_options

# Go on routing for a set time where the first call leaves violations, since a call that sees the count
# fall slowly stops early and only a further call with a time limit tries new starts
set report [open $build/reports/09_drt.drc.rpt]
set violations [regexp -all {violation type} [read $report]]
close $report
puts "drt: $violations violations after the first call"
if {$violations > 0 && [info exists route_again_seconds]} {
  detailed_route -output_drc $build/reports/09_drt.drc.rpt -droute_end_iter $route_iterations \
    -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1 -droute_time_limit $route_again_seconds
}

write_db $build/09_drt.odb
