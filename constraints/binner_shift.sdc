# the top level in scan shift mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clk and ring_clk, both 10 ns on their own ports
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# held at 1 while the chains shift
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the sensor's views state the same times at every corner, so they count as a
# typical view and take 10% each way
set_timing_derate -early -cell_delay 0.90 [get_cells u_sensor]
set_timing_derate -late -cell_delay 1.10 [get_cells u_sensor]

# every port, 3.0 ns of the 10 ns shift period, on the clock of its domain;
# chain 17 is the ring's
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]
set clk_inputs [get_ports {prim_valid prim_data* req_valid req_bin* ret_ready
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]
  scan_in[15] scan_in[16]}]
set clk_outputs [get_ports {prim_ready req_ready ret_valid ret_data* ret_last ret_overflow sens_*
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]
  scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$outside -max 3000 $clk_inputs
set_input_delay {*}$outside -min 0 $clk_inputs
set_output_delay {*}$outside -max 3000 $clk_outputs
set_output_delay {*}$outside -min 0 $clk_outputs
set_input_delay {*}$ring_outside -max 3000 [get_ports {ring_in_* scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {ring_in_* scan_in[17]}]
set_output_delay {*}$ring_outside -max 3000 [get_ports {ring_out_* scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {ring_out_* scan_out[17]}]

# resets
# both are asynchronous at their pins and pass a synchronizer in their own
# domain, so they are bounded by one shift period and not held
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# crossings between clk and ring_clk
# the functional handshakes stay in place while shifting; they are bounded by
# one shift period and not held, as in functional mode
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
