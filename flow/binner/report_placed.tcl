foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(ODB)

# functional mode as sign-off reads it: the flow leaves scan_en free, so that
# repair sees the shift paths, but sign-off holds it at 0
set ::env(SIGNOFF_MODE) func
read_sdc $::env(SDC)
source flow/common/wire_rc.tcl
file mkdir $::env(OUT)

# slow corner with the constraints' derates and uncertainty, and ideal clocks
# until the tree is built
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

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $::env(OUT)/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $::env(OUT)/hold.rpt
report_checks -path_delay max -group_path_count 3 -format end -digits 1
report_wns -digits 1
report_tns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_def $::env(OUT)/binner.def

# a trial global route for congestion, not kept
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route -congestion_iterations 30
