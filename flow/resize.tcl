# Resize stage: design rules, scan enable tree, legal placement
source flow/setup.tcl
open_stage 05_place
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer

# Put a buffer on every port that switches, so that no port meets logic straight
buffer_ports -inputs -outputs
if {[llength [info procs level_after_port_buffers]]} {
  level_after_port_buffers
}

# Repair slew, load and fanout, which also builds the scan enable tree
estimate_parasitics -placement
repair_design -slew_margin 15 -cap_margin 15

# Repair setup ahead of the tree on estimated wires
repair_timing -setup -setup_margin 0 -skip_last_gasp

detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage 06_resize
write_db $build/06_resize.odb
