# core clock
create_clock -name clk -period 888.8 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads of the top
set inputs [delete_from_list [all_inputs] [get_ports {clk scan_en}]]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# tile ports, registered on both sides of the boundary
# The top's side takes 600 ps: its register's clock-to-output and the wire across a channel.
set_input_delay {*}$outside -max 600 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 600 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# scan enable
# Unlike the sign-off modes, the flow leaves it free, so that shift paths get hold
# repair. It settles long before a shift, so its tree gets the whole cycle.
set_input_delay {*}$outside -max 0 [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_en]
