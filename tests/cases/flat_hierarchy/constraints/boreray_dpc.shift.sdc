# Stand-in shift constraints
create_clock -name scan_clk -period 10000 [get_ports clk]
set_input_delay 10 -clock scan_clk [get_ports d]
set_output_delay 10 -clock scan_clk [get_ports q]
