# Cache bank, scan shift mode
set period 10000.0
set core_period 909.0

# Scan clock
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift: scan enable and test mode held
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets, and the memories that have only a typical view
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46 */fakeregfile_64x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram_32x46 */fakeregfile_64x64}]

# Drive and load every port
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival, with the functional mode's times. The top's side of a port gets 35% of the period ahead
# of an input from its register, 45% ahead of the request and fill buses and the reset, which cross the top, and 60%
# behind an output, which leaves a bank register for the top's wires, crossbars and registers. The
# response ready closes the return crossbar's loop, so it gets 60% too.
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]
set input_budget [expr {0.35 * $core_period}]
set bus_budget [expr {0.45 * $core_period}]
set loop_budget [expr {0.60 * $core_period}]
set output_budget [expr {0.60 * $core_period}]

# Request lanes from the request crossbar
set request_in [get_ports {req_valid* req_kind* req_dest* req_vmid* req_addr* req_last* req_meta*}]
set_input_delay {*}$scan_arrival -max $bus_budget $request_in
set_input_delay {*}$scan_arrival -min 0 $request_in
set_output_delay {*}$scan_arrival -max $output_budget [get_ports {req_ready*}]
set_output_delay {*}$scan_arrival -min 0 [get_ports {req_ready*}]

# Responses to the return crossbar
set response_out [get_ports {resp_valid resp_kind* resp_dest* resp_data* resp_mask* resp_meta* resp_err}]
set_output_delay {*}$scan_arrival -max $output_budget $response_out
set_output_delay {*}$scan_arrival -min 0 $response_out
set_input_delay {*}$scan_arrival -max $loop_budget [get_ports resp_ready]
set_input_delay {*}$scan_arrival -min 0 [get_ports resp_ready]

# Fetch completions to the top's completion register
set done_out [get_ports {done_valid done_slot*}]
set_output_delay {*}$scan_arrival -max $output_budget $done_out
set_output_delay {*}$scan_arrival -min 0 $done_out

# Fill requests to the fill port
set fill_request_out [get_ports {fill_req_valid fill_req_addr* fill_req_vmid* fill_req_mshr*}]
set_output_delay {*}$scan_arrival -max $output_budget $fill_request_out
set_output_delay {*}$scan_arrival -min 0 $fill_request_out
set_input_delay {*}$scan_arrival -max $input_budget [get_ports fill_req_ready]
set_input_delay {*}$scan_arrival -min 0 [get_ports fill_req_ready]

# Fill bus from the return buffer
set fill_in [get_ports {fill_valid fill_mshr* fill_data* fill_err}]
set_input_delay {*}$scan_arrival -max $bus_budget $fill_in
set_input_delay {*}$scan_arrival -min 0 $fill_in
set_output_delay {*}$scan_arrival -max $output_budget [get_ports fill_ready]
set_output_delay {*}$scan_arrival -min 0 [get_ports fill_ready]

# Maintenance and counter events, to and from the control registers
set control_in [get_ports {inv_start inject_arm*}]
set control_out [get_ports {inv_busy inject_used* event_*}]
set_input_delay {*}$scan_arrival -max $input_budget $control_in
set_input_delay {*}$scan_arrival -min 0 $control_in
set_output_delay {*}$scan_arrival -max $output_budget $control_out
set_output_delay {*}$scan_arrival -min 0 $control_out

# Reset from the core reset synchronizer, which fans out over the whole top, like a bus
set_input_delay {*}$scan_arrival -max $bus_budget [get_ports rst_n]
set_input_delay {*}$scan_arrival -min 0 [get_ports rst_n]

# Scan ports at half the shift period
set_input_delay {*}$scan_arrival -max 5000 [get_ports scan_in*]
set_input_delay {*}$scan_arrival -min 0 [get_ports scan_in*]
set_output_delay {*}$scan_arrival -max 5000 [get_ports scan_out*]
set_output_delay {*}$scan_arrival -min 0 [get_ports scan_out*]
