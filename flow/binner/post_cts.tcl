source [file join [file dirname [info script]] clock_tree.tcl]

# port budgets count from the built tree's mean arrival, so the constraints
# are read again before timing is repaired
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] .. common scan_restitch.tcl]
source [file join [file dirname [info script]] scan_segments.tcl]

# scan_en for hold only
# Sign-off holds scan_en at 0 in the functional mode and gives it 10 ns in
# shift mode, but the flow leaves it free at 909 ps, where its 409 ps input
# budget and the slices' own leave no time to reach their pins. Setup repair
# would chase those paths for nothing, so the flow times them for hold alone
# from here on. The committed constraints are unchanged.
set_false_path -setup -from [get_ports scan_en]

# setup only; hold waits for the global routes
# Hold buffers placed on wire estimates, on the port paths and the scan
# chains, came out up to 213 ps long at the slow corner once routed, and
# put prim_data[44] 95 ps late; repaired on the global routes instead, the
# same design missed setup by 44 ps at one end.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement
