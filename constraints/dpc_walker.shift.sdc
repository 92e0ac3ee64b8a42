# Walker and launch gate, scan shift mode
set period 10000.0
set core_period 909.0

# Scan clock
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: scan enable and test mode held
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Count port budgets from the mean clock arrival, with the functional mode's times. The top's side of a port gets 35% of the period ahead
# of an input from its register and 60% behind an output, which leaves a walker register. Table
# responses come through the return crossbar and get 60% too. The launch ports run straight to the
# top's pins and take the top's budget plus 30 ps of wire from the west edge.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set input_budget [expr {0.35 * $core_period}]
set reset_budget [expr {0.45 * $core_period}]
set loop_budget [expr {0.60 * $core_period}]
set output_budget [expr {0.60 * $core_period}]
set edge_wire 30.0

# Launch request and grant from the west edge
set launch_in [get_ports {launch_req_valid launch_req_wave* launch_req_vmid* launch_req_table* launch_req_count*}]
set_input_delay {*}$scan_arrival -max [expr {350.0 + $edge_wire}] $launch_in
set_input_delay {*}$scan_arrival -min 0 $launch_in
set_output_delay {*}$scan_arrival -max [expr {350.0 + $edge_wire}] [get_ports launch_req_ready]
set_output_delay {*}$scan_arrival -min 0 [get_ports launch_req_ready]
set grant_out [get_ports {launch_grant_valid launch_grant_wave* launch_grant_err}]
set_output_delay {*}$scan_arrival -max [expr {400.0 + $edge_wire}] $grant_out
set_output_delay {*}$scan_arrival -min 0 $grant_out
set_input_delay {*}$scan_arrival -max [expr {400.0 + $edge_wire}] [get_ports launch_grant_ready]
set_input_delay {*}$scan_arrival -min 0 [get_ports launch_grant_ready]

# Lookup lane to the request crossbar
set lane_out [get_ports {req_valid req_kind* req_dest* req_vmid* req_addr* req_last* req_meta*}]
set_output_delay {*}$scan_arrival -max $output_budget $lane_out
set_output_delay {*}$scan_arrival -min 0 $lane_out
set_input_delay {*}$scan_arrival -max $input_budget [get_ports req_ready]
set_input_delay {*}$scan_arrival -min 0 [get_ports req_ready]

# Table read responses from the return crossbar
set response_in [get_ports {resp_valid resp_data* resp_mask* resp_meta* resp_err}]
set_input_delay {*}$scan_arrival -max $loop_budget $response_in
set_input_delay {*}$scan_arrival -min 0 $response_in
set_output_delay {*}$scan_arrival -max $output_budget [get_ports resp_ready]
set_output_delay {*}$scan_arrival -min 0 [get_ports resp_ready]

# Completions from the banks and preload acknowledges, all from top registers
set event_in [get_ports {done_valid* done_slot* preload_ack_valid* preload_ack_err*}]
set_input_delay {*}$scan_arrival -max $input_budget $event_in
set_input_delay {*}$scan_arrival -min 0 $event_in

# Reset from the core reset synchronizer, which fans out over the whole top
set_input_delay {*}$scan_arrival -max $reset_budget [get_ports rst_n]
set_input_delay {*}$scan_arrival -min 0 [get_ports rst_n]

# Scan ports at half the shift period
set_input_delay {*}$scan_arrival -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]
