create_clock -name clk -period 500 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_load 10 [all_outputs]

set_input_delay -clock clk -max 100 [get_ports d*]
set_input_delay -clock clk -min 0 [get_ports d*]
set_output_delay -clock clk -max 100 [get_ports q*]
set_output_delay -clock clk -min 0 [get_ports q*]

set_false_path -from [get_ports rst_n]
