# the slice in functional mode, times in ps and loads in fF
source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 27 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# port budgets against the mean clock arrival at the slice's registers
set outside [at_mean_arrival clk]
set input_arrival 409
set output_required 409

# descriptor broadcast, pass control and slice number from the spine
set broadcast [get_ports -filter "direction == input" {rst clear slice_id* grid_* desc_*}]
set_input_delay {*}$outside -max $input_arrival $broadcast
set_input_delay {*}$outside -min 0 $broadcast

# credits, end and drop pulses to the spine
set pulses [get_ports {desc_credit end_retired drop*}]
set_output_delay {*}$outside -max [expr {909 - $output_required}] $pulses
set_output_delay {*}$outside -min 0 $pulses

# render lookup and return grant from the spine
set lookup [get_ports {lookup_* ret_grant ret_grant_tag}]
set_input_delay {*}$outside -max $input_arrival $lookup
set_input_delay {*}$outside -min 0 $lookup

# list words to the spine
set list [get_ports {list_valid list_data* list_last list_overflow}]
set_output_delay {*}$outside -max [expr {909 - $output_required}] $list
set_output_delay {*}$outside -min 0 $list

# scan chains, timed at the functional clock as well
set_input_delay {*}$outside -max $input_arrival [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max [expr {909 - $output_required}] [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
