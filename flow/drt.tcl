# Detailed route stage
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 08_grt
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
set route_iterations 64
if {[file exists flow/$level.drt.tcl]} {
  source flow/$level.drt.tcl
}

detailed_route -output_drc $build/reports/09_drt.drc.rpt -droute_end_iter $route_iterations \
  -bottom_routing_layer $min_layer -top_routing_layer $max_layer -verbose 1

write_db $build/09_drt.odb
