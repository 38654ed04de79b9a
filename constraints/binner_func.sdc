# the top level in functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ring_clk
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 27 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# scan enable
# Held at 0, since neither mode times a change of scan_en: it changes only
# while both clocks are stopped, as the interface chapter's Scan section says.
set_case_analysis 0 [get_ports scan_en]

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

# port budgets against the mean clock arrival at the top's registers
set outside [at_mean_arrival clk]
set ring_outside [at_mean_arrival ring_clk]

# primitive link
set_input_delay {*}$outside -max 455 [get_ports {prim_valid prim_data*}]
set_input_delay {*}$outside -min 0 [get_ports {prim_valid prim_data*}]
set_output_delay {*}$outside -max 455 [get_ports prim_ready]
set_output_delay {*}$outside -min 0 [get_ports prim_ready]

# bin requests
set_input_delay {*}$outside -max 364 [get_ports {req_valid req_bin*}]
set_input_delay {*}$outside -min 0 [get_ports {req_valid req_bin*}]
set_output_delay {*}$outside -max 364 [get_ports req_ready]
set_output_delay {*}$outside -min 0 [get_ports req_ready]

# return stream
set_input_delay {*}$outside -max 409 [get_ports ret_ready]
set_input_delay {*}$outside -min 0 [get_ports ret_ready]
set_output_delay {*}$outside -max 409 [get_ports {ret_valid ret_data* ret_last ret_overflow}]
set_output_delay {*}$outside -min 0 [get_ports {ret_valid ret_data* ret_last ret_overflow}]

# sensor outputs
set_output_delay {*}$outside -max 500 [get_ports sens_*]
set_output_delay {*}$outside -min 0 [get_ports sens_*]

# register ring
set_input_delay {*}$ring_outside -max 2000 [get_ports ring_in_*]
set_input_delay {*}$ring_outside -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_outside -max 2000 [get_ports ring_out_*]
set_output_delay {*}$ring_outside -min 0 [get_ports ring_out_*]

# scan chains, timed at the functional clocks as well; chain 17 is the ring's
set clk_scan_in [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
  scan_in[13] scan_in[14] scan_in[15] scan_in[16]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
  scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
  scan_out[12] scan_out[13] scan_out[14] scan_out[15] scan_out[16]}]
set_input_delay {*}$outside -max 409 $clk_scan_in
set_input_delay {*}$outside -min 0 $clk_scan_in
set_output_delay {*}$outside -max 409 $clk_scan_out
set_output_delay {*}$outside -min 0 $clk_scan_out
set_input_delay {*}$ring_outside -max 2000 [get_ports {scan_in[17]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[17]}]
set_output_delay {*}$ring_outside -max 2000 [get_ports {scan_out[17]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[17]}]

# resets
# both are asynchronous at their pins and pass a synchronizer in their own
# domain, so they are bounded by one period of that domain and not held
set_input_delay {*}$outside 0 [get_ports rst_n]
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay 909 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# crossings between clk and ring_clk
# the holding registers of the configuration and status handshakes never
# change within two ring cycles of a toggle, and the receiver takes them only
# after the synchronized toggle, so one clk period bounds every bit and no
# hold check applies
set_max_delay 909 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
