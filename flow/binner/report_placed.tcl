foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BINNER_RESULTS)/3_place.odb
read_sdc $::env(BINNER_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# slow corner, 5% on-chip variation, ideal clocks until the tree is built
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# cells of the top's own logic
set counts [dict create logic 0 tap 0 macro 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict incr counts macro
  } elseif {[string match TAPCELL* [$master getName]]} {
    dict incr counts tap
  } else {
    dict incr counts logic
  }
}
puts "cells: [dict get $counts logic] logic, [dict get $counts tap] taps and endcaps, [dict get $counts macro] macros"
report_design_area

report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(BINNER_RESULTS)/3_place.def
