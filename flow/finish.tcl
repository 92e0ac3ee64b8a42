# Finish stage: fill, final netlist, DEF and parasitics
source flow/setup.tcl
set ::clock_tree_built 1
open_stage 09_repair
set block [ord::get_db_block]

# Fill the rows and connect the fill's supplies
set fillers {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Write the layout before extraction, which drops the router's patches
write_db $build/10_finish.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $build/final.pg.v

# Extract and time both corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
constrain_on_wires
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
report_stage 10_finish
report_power -corner slow > $build/reports/10_finish.power.txt
report_clock_skew > $build/reports/10_finish.skew.txt

# Count cells by threshold voltage, with SLVT held to 32%
set counts {R 0 L 0 SL 0}
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAPCELL)} [[$inst getMaster] getName]]} continue
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> vt]} { dict incr counts $vt }
}
set cells [tcl::mathop::+ {*}[dict values $counts]]
set slvt_share [expr {100.0 * [dict get $counts SL] / max(1, $cells)}]
puts "finish: $cells cells, RVT [dict get $counts R], LVT [dict get $counts L], SLVT [dict get $counts SL] ([format %.1f $slvt_share]%)"
if {$slvt_share > 32.0} {
  error "finish: SLVT share [format %.1f $slvt_share]% over 32%"
}

# Static drop from the level's supply pins, with every memory and partition at its own power
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $block_power $master]} {
    set_pdnsim_inst_power -inst [$inst getName] -power [dict get $block_power $master] -corner slow
  }
}
set_pdnsim_net_voltage -net VDD -voltage 0.63 -corner slow
set_pdnsim_net_voltage -net VSS -voltage 0.0 -corner slow
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow -source_type STRAPS -voltage_file $build/reports/10_finish.ir_$net.csv
}
