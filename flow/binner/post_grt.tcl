# with the stage's own repair skipped, slews and loads are repaired here,
# so that no hold buffer is put in against the tree before its balance
if {$::env(SKIP_INCREMENTAL_REPAIR)} {
  repair_design_helper
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# clk's spread at the top's registers, before the repair rounds below, which
# then see the balanced tree
source [file join [file dirname [info script]] clock_balance.tcl]

# a second round of repair on the global routes
# The stage's own round repairs setup, then hold, and the hold buffers on the
# north inputs left them up to 75 ps late at the slow corner; a second round
# of setup, then hold, on the same routes met both.
global_route -start_incremental
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] port_buffers.tcl]

# the north inputs' hold at 22 ps
# With the LVT tree the global routes gave the north inputs' M7 wires some
# 11 ps more delay at the fast corner than extraction did, so those inputs
# came out near 6 ps of hold once routed. A further round pads the paths
# from the input ports alone to 22 ps; paths from registers and slices are
# left out, since at that margin the scan links alone took 250 buffers.
# INPUT_HOLD_PORTS, where set, takes the round to those ports alone, and
# INPUT_HOLD_ROUND_MARGIN sets its margin
set round_margin 22
if {[info exists ::env(INPUT_HOLD_ROUND_MARGIN)]} {
  set round_margin $::env(INPUT_HOLD_ROUND_MARGIN)
}
set unpadded {}
if {[info exists ::env(INPUT_HOLD_PORTS)]} {
  set padded [lmap port [get_ports $::env(INPUT_HOLD_PORTS)] { get_full_name $port }]
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $padded} {
      lappend unpadded $port
    }
  }
}
set_case_analysis 0 [get_ports scan_en]
set_false_path -hold -from [all_registers]
if {[llength $unpadded]} {
  set_false_path -hold -from $unpadded
}
repair_timing -hold -hold_margin $round_margin -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_path_exceptions -hold -from [all_registers]
if {[llength $unpadded]} {
  unset_path_exceptions -hold -from $unpadded
}
unset_case_analysis [get_ports scan_en]
detailed_placement
source [file join [file dirname [info script]] slice_output_hold.tcl]
source [file join [file dirname [info script]] slice_input_hold.tcl]
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] .. common power_recovery.tcl]
