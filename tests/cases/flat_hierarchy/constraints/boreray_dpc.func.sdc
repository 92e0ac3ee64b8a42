# Stand-in constraints: a period that the deep bank tree cannot meet
create_clock -name core_clk -period 60 [get_ports clk]
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_pins u_mux/Y]
set_clock_uncertainty 27 [all_clocks]
set_input_delay 10 -clock core_clk [get_ports d]
set_output_delay 10 -clock core_clk [get_ports q]
