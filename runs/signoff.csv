name,figure,value
bin_slice,bench_alarm_cycles,3
bin_slice,bench_first_word_cycles,9
bin_slice,bench_prims_per_kcycle,1000
bin_slice,bench_strip_column2_appends_per_kcycle,2000
bin_slice,bench_strip_column2_prims_per_kcycle,1000
bin_slice,bench_strip_column32_appends_per_kcycle,14514
bin_slice,bench_strip_column32_prims_per_kcycle,453
bin_slice,bench_strip_row16_appends_per_kcycle,16000
bin_slice,bench_strip_row16_prims_per_kcycle,1000
bin_slice,bench_strip_row64_appends_per_kcycle,14498
bin_slice,bench_strip_row64_prims_per_kcycle,226
bin_slice,cell_area_um2,2160.89
bin_slice,core_area_um2,10444.4
bin_slice,die_area_um2,10773.8
bin_slice,excepted_endpoints,0
bin_slice,exceptions,2
bin_slice,hold_slack_ns,0.011487
bin_slice,period_ns,0.909
bin_slice,power_mw,12.2211
bin_slice,setup_slack_ns,0.066146
bin_slice,synth_cells,12592
bin_slice,timed_endpoints,13002
bin_slice,wire_length_um,108094
bin_slice_1200,bench_alarm_cycles,3
bin_slice_1200,bench_first_word_cycles,9
bin_slice_1200,bench_prims_per_kcycle,1000
bin_slice_1200,bench_strip_column2_appends_per_kcycle,2000
bin_slice_1200,bench_strip_column2_prims_per_kcycle,1000
bin_slice_1200,bench_strip_column32_appends_per_kcycle,14514
bin_slice_1200,bench_strip_column32_prims_per_kcycle,453
bin_slice_1200,bench_strip_row16_appends_per_kcycle,16000
bin_slice_1200,bench_strip_row16_prims_per_kcycle,1000
bin_slice_1200,bench_strip_row64_appends_per_kcycle,14498
bin_slice_1200,bench_strip_row64_prims_per_kcycle,226
bin_slice_1200,cell_area_um2,2177.35
bin_slice_1200,core_area_um2,10444.4
bin_slice_1200,die_area_um2,10773.8
bin_slice_1200,excepted_endpoints,0
bin_slice_1200,exceptions,2
bin_slice_1200,hold_slack_ns,0.010284
bin_slice_1200,period_ns,0.833
bin_slice_1200,power_mw,13.3324
bin_slice_1200,setup_slack_ns,0.064095
bin_slice_1200,synth_cells,12651
bin_slice_1200,timed_endpoints,13002
bin_slice_1200,wire_length_um,108177
binner,bench_alarm_cycles,3
binner,bench_first_word_cycles,9
binner,bench_prims_per_kcycle,1000
binner,bench_strip_column2_appends_per_kcycle,2000
binner,bench_strip_column2_prims_per_kcycle,1000
binner,bench_strip_column32_appends_per_kcycle,14514
binner,bench_strip_column32_prims_per_kcycle,453
binner,bench_strip_row16_appends_per_kcycle,16000
binner,bench_strip_row16_prims_per_kcycle,1000
binner,bench_strip_row64_appends_per_kcycle,14498
binner,bench_strip_row64_prims_per_kcycle,226
binner,cell_area_um2,2122.18
binner,core_area_um2,62702.5
binner,die_area_um2,113042
binner,excepted_endpoints,284
binner,exceptions,16
binner,hold_slack_ns,0.01217
binner,max_delays_ns,15.909
binner,period_ns,0.909
binner,power_mw,102.102
binner,setup_slack_ns,0.051877
binner,synth_cells,7216
binner,timed_endpoints,14326
binner,wire_length_um,266630
binner_1200,bench_alarm_cycles,3
binner_1200,bench_first_word_cycles,9
binner_1200,bench_prims_per_kcycle,1000
binner_1200,bench_strip_column2_appends_per_kcycle,2000
binner_1200,bench_strip_column2_prims_per_kcycle,1000
binner_1200,bench_strip_column32_appends_per_kcycle,14514
binner_1200,bench_strip_column32_prims_per_kcycle,453
binner_1200,bench_strip_row16_appends_per_kcycle,16000
binner_1200,bench_strip_row16_prims_per_kcycle,1000
binner_1200,bench_strip_row64_appends_per_kcycle,14498
binner_1200,bench_strip_row64_prims_per_kcycle,226
binner_1200,cell_area_um2,2074.81
binner_1200,core_area_um2,62702.5
binner_1200,die_area_um2,113042
binner_1200,excepted_endpoints,284
binner_1200,exceptions,16
binner_1200,hold_slack_ns,0.010192
binner_1200,max_delays_ns,15.833
binner_1200,period_ns,0.833
binner_1200,power_mw,111.097
binner_1200,setup_slack_ns,0.052328
binner_1200,synth_cells,7127
binner_1200,timed_endpoints,14338
binner_1200,wire_length_um,264051
binner_1200_reset_crossings,bench_alarm_cycles,3
binner_1200_reset_crossings,bench_first_word_cycles,9
binner_1200_reset_crossings,bench_prims_per_kcycle,1000
binner_1200_reset_crossings,bench_strip_column2_appends_per_kcycle,2000
binner_1200_reset_crossings,bench_strip_column2_prims_per_kcycle,1000
binner_1200_reset_crossings,bench_strip_column32_appends_per_kcycle,14514
binner_1200_reset_crossings,bench_strip_column32_prims_per_kcycle,453
binner_1200_reset_crossings,bench_strip_row16_appends_per_kcycle,16000
binner_1200_reset_crossings,bench_strip_row16_prims_per_kcycle,1000
binner_1200_reset_crossings,bench_strip_row64_appends_per_kcycle,14498
binner_1200_reset_crossings,bench_strip_row64_prims_per_kcycle,226
binner_1200_reset_crossings,cell_area_um2,2083.25
binner_1200_reset_crossings,core_area_um2,62702.5
binner_1200_reset_crossings,die_area_um2,113042
binner_1200_reset_crossings,excepted_endpoints,292
binner_1200_reset_crossings,exceptions,16
binner_1200_reset_crossings,hold_slack_ns,0.01019
binner_1200_reset_crossings,max_delays_ns,15.833
binner_1200_reset_crossings,period_ns,0.833
binner_1200_reset_crossings,power_mw,111.122
binner_1200_reset_crossings,setup_slack_ns,0.047338
binner_1200_reset_crossings,synth_cells,7194
binner_1200_reset_crossings,timed_endpoints,14354
binner_1200_reset_crossings,wire_length_um,266064
binner_alarm_hold,bench_alarm_cycles,3
binner_alarm_hold,bench_first_word_cycles,9
binner_alarm_hold,bench_prims_per_kcycle,1000
binner_alarm_hold,bench_strip_column2_appends_per_kcycle,2000
binner_alarm_hold,bench_strip_column2_prims_per_kcycle,1000
binner_alarm_hold,bench_strip_column32_appends_per_kcycle,14514
binner_alarm_hold,bench_strip_column32_prims_per_kcycle,453
binner_alarm_hold,bench_strip_row16_appends_per_kcycle,16000
binner_alarm_hold,bench_strip_row16_prims_per_kcycle,1000
binner_alarm_hold,bench_strip_row64_appends_per_kcycle,14498
binner_alarm_hold,bench_strip_row64_prims_per_kcycle,226
binner_alarm_hold,cell_area_um2,2124.01
binner_alarm_hold,core_area_um2,62702.5
binner_alarm_hold,die_area_um2,113042
binner_alarm_hold,excepted_endpoints,284
binner_alarm_hold,exceptions,16
binner_alarm_hold,hold_slack_ns,0.01217
binner_alarm_hold,max_delays_ns,15.909
binner_alarm_hold,period_ns,0.909
binner_alarm_hold,power_mw,102.107
binner_alarm_hold,setup_slack_ns,0.051666
binner_alarm_hold,synth_cells,7226
binner_alarm_hold,timed_endpoints,14338
binner_alarm_hold,wire_length_um,266675
binner_reset_crossings,bench_alarm_cycles,3
binner_reset_crossings,bench_first_word_cycles,9
binner_reset_crossings,bench_prims_per_kcycle,1000
binner_reset_crossings,bench_strip_column2_appends_per_kcycle,2000
binner_reset_crossings,bench_strip_column2_prims_per_kcycle,1000
binner_reset_crossings,bench_strip_column32_appends_per_kcycle,14514
binner_reset_crossings,bench_strip_column32_prims_per_kcycle,453
binner_reset_crossings,bench_strip_row16_appends_per_kcycle,16000
binner_reset_crossings,bench_strip_row16_prims_per_kcycle,1000
binner_reset_crossings,bench_strip_row64_appends_per_kcycle,14498
binner_reset_crossings,bench_strip_row64_prims_per_kcycle,226
binner_reset_crossings,cell_area_um2,2131.35
binner_reset_crossings,core_area_um2,62702.5
binner_reset_crossings,die_area_um2,113042
binner_reset_crossings,excepted_endpoints,292
binner_reset_crossings,exceptions,16
binner_reset_crossings,hold_slack_ns,0.012147
binner_reset_crossings,max_delays_ns,15.909
binner_reset_crossings,period_ns,0.909
binner_reset_crossings,power_mw,102.128
binner_reset_crossings,setup_slack_ns,0.051874
binner_reset_crossings,synth_cells,7112
binner_reset_crossings,timed_endpoints,14354
binner_reset_crossings,wire_length_um,268707
