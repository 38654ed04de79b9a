source [file join [file dirname [info script]] clock_tree.tcl]

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common scan_restitch.tcl]
estimate_parasitics -placement

set_dont_use $::env(DONT_USE_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
