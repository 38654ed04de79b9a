set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out

set_thread_count $::env(SYNTH_THREADS)

# libraries, standard cells first (they set the units) and macros last
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -dont_use $::env(SYNTH_DONT_USE) $lib
}
read_lef $::env(SYNTH_LEFS)

# registers keep their names and polarity, so that checks that pair them by
# name against the RTL can follow the netlist
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results > $out/results.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 -group_path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
