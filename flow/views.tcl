# Abstract and timing view of one corner, each in its own session

# Take a partition's timing views from the folder that BLOCK_VIEWS gives for it, as the revision B top does
# for its bank. The level's settings name revision A's views and setup reads them at once, so a trace
# replaces the entry as the settings set it.
if {[info exists ::env(BLOCK_VIEWS)]} {
  trace add variable ::block_libs write {apply {{args} {
    foreach {block folder} $::env(BLOCK_VIEWS) {
      lset ::block_libs [lsearch -exact $::block_masters $block] $folder/${block}_%s.lib
    }
  }}}
}
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
file mkdir $build/views

# Name the partitions' views in the log
foreach block $block_libs {
  puts "views: partition view [format $block $suffix]"
}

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
