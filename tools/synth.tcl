# Synthesis of one level
proc need {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { error "synth.tcl: $name is not set" }
  return [string trim $::env($name)]
}
proc maybe {name} {
  if {[info exists ::env($name)]} { return [string trim $::env($name)] }
  return ""
}

set design [need DESIGN]
set out_dir [need BUILD_DIR]
file mkdir $out_dir $out_dir/reports
puts "synth: $design into $out_dir"

set_thread_count [need THREADS]

# Read libraries, macros last so that the cells set the units
read_liberty -dont_use [need DONT_USE] {*}[need LIB_FILES] {*}[maybe MACRO_LIB_FILES]
read_lef [need TECH_LEF]
foreach lef [need CELL_LEFS] { read_lef -library $lef }

# Keep every register by name, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names
set_flatten_separator /
set_tie_cells -per_port
set_port_buffer -none
set_reset_gates -none

# Read sources, partitions stay black boxes at the top
set rtl_args {-ignore_assertions}
foreach module [maybe BLACKBOXES] { lappend rtl_args -blackbox $module }
read_rtl -top $design {*}$rtl_args {*}[need RTL_FILES]

# Wire values of the kit
flow_source [need SET_RC]

read_sdc -read_dir [need SDC_HELPER_DIR] [need SDC]

synthesize -effort [need EFFORT]

write_netlist $out_dir/synth.v
report_results > $out_dir/reports/synth_results.txt
report_cell_usage > $out_dir/reports/synth_cells.txt
report_checks -path_count 20 > $out_dir/reports/synth_paths.txt
report_estimate > $out_dir/reports/synth_estimate.txt
write_register_record $out_dir/reports/synth_registers.tsv
report_results
