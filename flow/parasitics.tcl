# Parasitics of one corner, each in its own session
source flow/setup.tcl
set corner $::env(VIEW_CORNER)
set suffix [dict get {slow ss typical tt fast ff} $corner]
file mkdir $build/views

# Read the routed block
read_db $build/10_finish.odb

# Extract with the kit's rules. They hold a single RC model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/views/${level}_$suffix.spef
puts "parasitics: $level at the $corner corner in $build/views/${level}_$suffix.spef"
