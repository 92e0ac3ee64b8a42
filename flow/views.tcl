# Abstract and timing view of one corner, each in its own session
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
file mkdir $build/views

# Read the routed block without driving cells, which would count into every arc
set ::clock_tree_built 1
set ::abstract_views 1
read_db $build/10_finish.odb
set_wire_values
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules

write_timing_model -corner $corner -library_name ${level}_$suffix -cell_name $design $build/views/${level}_$suffix.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$level.lef
}
