# a second round of repair on the global routes
# The stage's own round repairs setup, then hold, and the hold buffers on the
# north inputs left them up to 75 ps late at the slow corner; a second round
# of setup, then hold, on the same routes met both.
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
detailed_placement
source [file join [file dirname [info script]] slice_output_hold.tcl]
global_route -end_incremental
estimate_parasitics -global_routing
