# the input ports' hold padded on the global routes, before power recovery
# Sign-off times an input's hold from the register nearest the slice's mean
# clock arrival, and the port registers on free leaves are clocked up to
# 22 ps after it at the fast corner. With the stage's own repair to 10 ps, a
# path from desc_col_first[3] routed at +11.9 ps in the flow's view and
# +9.6 ps in sign-off's, below the slice's floor of 10 ps. A further round
# pads the paths from the input ports alone to INPUT_HOLD_MARGIN; paths from
# registers, which sign-off read at +11.5 ps and more, are left as they are.
global_route -start_incremental
set_false_path -hold -from [all_registers]
repair_timing -hold -hold_margin $::env(INPUT_HOLD_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN)
unset_path_exceptions -hold -from [all_registers]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

source [file join [file dirname [info script]] .. common power_recovery.tcl]
