# timing of a stage at one corner, as sign-off takes it: one corner loaded,
# clocks propagated, port budgets from the built tree
set out $::env(OUT)
set corner $::env(CORNER_NAME)
file mkdir $out

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $::env(RC_TCL)

if {$::env(PARASITICS) eq "extracted"} {
  extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
} else {
  estimate_parasitics -$::env(PARASITICS)
}

set report $out/$corner
report_worst_slack -max -digits 1 > $report.setup.rpt
report_tns -max -digits 1 >> $report.setup.rpt
report_worst_slack -min -digits 1 > $report.hold.rpt
report_tns -min -digits 1 >> $report.hold.rpt
report_clock_skew -digits 1 > $report.clock.rpt
report_clock_latency -digits 1 >> $report.clock.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $report.setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $report.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report.electrical.rpt
report_design_area > $report.area.rpt
