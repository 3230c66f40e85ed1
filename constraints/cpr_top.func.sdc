# clocks
create_clock -name clk -period 888.8 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# mode
# Scan shift is off in this mode, which holds every scan mux and clock gate test input at 0.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# equalizer stream
set stream_in [get_ports {eq_valid eq_pilot eq_data[*]}]
set_input_delay {*}$core -max 356 $stream_in
set_input_delay {*}$core -min 0 $stream_in

# demapper stream
set stream_out [get_ports {fec_valid fec_pilot fec_slip fec_data[*]}]
set_output_delay {*}$core -max 400 $stream_out
set_output_delay {*}$core -min 0 $stream_out

# register ring
set_input_delay {*}$ring -max 5000 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_valid ring_out_data[*]}]

# resets
# Both resets are asynchronous and enter through two-flop synchronizers, so each is bounded to
# one period of the clock that samples it and has no hold check.
set_max_delay 888.8 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 10000 -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings
# The clocks meet only in the ring's request and acknowledge synchronizers and in the held data
# that those levels qualify. Every crossing is bounded to one core period and has no hold check.
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 888.8 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan
# The chains are still in this mode. A tester beside the south edge bounds the paths that
# reach the scan ports to 200 ps of the core cycle.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 34} {incr chain} {
  lappend core_scan_in [get_ports scan_in[$chain]]
  lappend core_scan_out [get_ports scan_out[$chain]]
}
set_input_delay {*}$core -max 200 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 200 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$ring -max 200 [get_ports {scan_in[34]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[34]}]
set_output_delay {*}$ring -max 200 [get_ports {scan_out[34]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[34]}]
