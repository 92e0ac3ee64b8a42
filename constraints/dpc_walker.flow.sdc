# Walker and launch gate, flow constraints
set period 909.0

# Core clock
create_clock -name core_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Derate cells and nets, and the register files that have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_128x64}]

# Drive and load every port
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival. The top's side of a port gets 35% of the period ahead
# of an input from its register and 60% behind an output, which leaves a walker register. Table
# responses come through the return crossbar and get 60% too. The launch ports run straight to the
# top's pins and take the top's budget plus 30 ps of wire from the west edge.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]
set input_budget [expr {0.35 * $period}]
set reset_budget [expr {0.45 * $period}]
set loop_budget [expr {0.60 * $period}]
set output_budget [expr {0.60 * $period}]
set edge_wire 30.0

# Launch request and grant from the west edge
set launch_in [get_ports {launch_req_valid launch_req_wave* launch_req_vmid* launch_req_table* launch_req_count*}]
set_input_delay {*}$core_arrival -max [expr {350.0 + $edge_wire}] $launch_in
set_input_delay {*}$core_arrival -min 0 $launch_in
set_output_delay {*}$core_arrival -max [expr {350.0 + $edge_wire}] [get_ports launch_req_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports launch_req_ready]
set grant_out [get_ports {launch_grant_valid launch_grant_wave* launch_grant_err}]
set_output_delay {*}$core_arrival -max [expr {400.0 + $edge_wire}] $grant_out
set_output_delay {*}$core_arrival -min 0 $grant_out
set_input_delay {*}$core_arrival -max [expr {400.0 + $edge_wire}] [get_ports launch_grant_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports launch_grant_ready]

# Lookup lane to the request crossbar
set lane_out [get_ports {req_valid req_kind* req_dest* req_vmid* req_addr* req_last* req_meta*}]
set_output_delay {*}$core_arrival -max $output_budget $lane_out
set_output_delay {*}$core_arrival -min 0 $lane_out
set_input_delay {*}$core_arrival -max $input_budget [get_ports req_ready]
set_input_delay {*}$core_arrival -min 0 [get_ports req_ready]

# Table read responses from the return crossbar
set response_in [get_ports {resp_valid resp_data* resp_mask* resp_meta* resp_err}]
set_input_delay {*}$core_arrival -max $loop_budget $response_in
set_input_delay {*}$core_arrival -min 0 $response_in
set_output_delay {*}$core_arrival -max $output_budget [get_ports resp_ready]
set_output_delay {*}$core_arrival -min 0 [get_ports resp_ready]

# Completions from the banks and preload acknowledges, all from top registers
set event_in [get_ports {done_valid* done_slot* preload_ack_valid* preload_ack_err*}]
set_input_delay {*}$core_arrival -max $input_budget $event_in
set_input_delay {*}$core_arrival -min 0 $event_in

# Reset from the core reset synchronizer, which fans out over the whole top
set_input_delay {*}$core_arrival -max $reset_budget [get_ports rst_n]
set_input_delay {*}$core_arrival -min 0 [get_ports rst_n]

# Scan ports
set test_in [get_ports {scan_in*}]
set_input_delay {*}$core_arrival -max $input_budget $test_in
set_input_delay {*}$core_arrival -min 0 $test_in

# Test mode and scan enable are static in both modes, so only their hold counts here
set_input_delay {*}$core_arrival 0 [get_ports {test_mode scan_en}]
set_output_delay {*}$core_arrival -max $output_budget [get_ports scan_out*]
set_output_delay {*}$core_arrival -min 0 [get_ports scan_out*]
