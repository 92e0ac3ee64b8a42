# Prefetch cache top, scan shift mode
set period 10000.0

# Scan clock on the core clock port
create_clock -name scan_clk -period $period [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Forwarded scan clock: test mode opens the control clock gate for every pulse, so the control clock
# output carries scan_clk itself and is a generated clock on its port, as in the functional mode
create_generated_clock -name ctrl_clk_out -source [get_ports clk] -master_clock scan_clk -divide_by 1 [get_ports ctrl_clk_out]
set_clock_uncertainty -setup 27 [get_clocks ctrl_clk_out]
set_clock_uncertainty -hold 8 [get_clocks ctrl_clk_out]

# Shift: scan enable held, and test mode opens the control clock gate for every pulse
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Derate cells and nets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drive and load every port
if {![info exists ::abstract_views] || !$::abstract_views} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# Count port budgets from the mean clock arrival; a link's budget holds for its ready and credit too
source /opt/signoff/sdc.tcl
set scan_arrival [at_mean_arrival scan_clk]

proc port_budget {arrival budget inputs outputs} {
  if {[llength $inputs]} {
    set_input_delay {*}$arrival -max $budget [get_ports $inputs]
    set_input_delay {*}$arrival -min 0 [get_ports $inputs]
  }
  if {[llength $outputs]} {
    set_output_delay {*}$arrival -max $budget [get_ports $outputs]
    set_output_delay {*}$arrival -min 0 [get_ports $outputs]
  }
}

# Launch request and grant, west
port_budget $scan_arrival 350 {launch_req_valid launch_req_wave* launch_req_vmid* launch_req_table* launch_req_count*} {launch_req_ready}
port_budget $scan_arrival 400 {launch_grant_ready} {launch_grant_valid launch_grant_wave* launch_grant_err}

# Scalar loads, west
port_budget $scan_arrival 400 {sload0_valid sload0_addr* sload0_vmid* sload0_wave* sload0_sgpr*} {sload0_ready}
port_budget $scan_arrival 400 {sload1_valid sload1_addr* sload1_vmid* sload1_wave* sload1_sgpr*} {sload1_ready}

# Preload ports, north
port_budget $scan_arrival 320 {preload0_ready} {preload0_valid preload0_data* preload0_mask* preload0_wave* preload0_sgpr* preload0_err}
port_budget $scan_arrival 320 {preload1_ready} {preload1_valid preload1_data* preload1_mask* preload1_wave* preload1_sgpr* preload1_err}

# Fill request and credited fill return, east
port_budget $scan_arrival 450 {fill_req_ready} {fill_req_valid fill_req_addr* fill_req_vmid* fill_req_id*}
port_budget $scan_arrival 500 {fill_rsp_valid fill_rsp_id* fill_rsp_data* fill_rsp_err} {fill_rsp_credit}

# AXI4-Lite, south
port_budget $scan_arrival 800 {axi_awvalid axi_awaddr* axi_wvalid axi_wdata* axi_wstrb* axi_bready axi_arvalid axi_araddr* axi_rready} \
  {axi_awready axi_wready axi_bvalid axi_bresp* axi_arready axi_rvalid axi_rdata* axi_rresp*}

# Scan ports at half the shift period
port_budget $scan_arrival 5000 {scan_in*} {scan_out*}


# The resets are asynchronous and each enters a two-flop synchronizer, so they keep a bound of one
# core period to its first stage and no hold check
set_max_delay -ignore_clock_latency 909 -from [get_ports {core_rst_n ctrl_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ctrl_rst_n}]
