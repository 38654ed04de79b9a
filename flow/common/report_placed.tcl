# placed timing at the slow corner, and the placed DEF and netlist
set out $::env(OUT)
file mkdir $out

foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
source $::env(RC_TCL)
estimate_parasitics -placement

report_worst_slack -max -digits 1 > $out/wns.rpt
report_tns -digits 1 > $out/tns.rpt
report_worst_slack -min -digits 1 > $out/hold.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $out/hold_paths.rpt
report_design_area > $out/area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

write_def $out/placed.def
write_verilog -remove_cells {TAPCELL*} $out/placed.v
