
# 1.2 GHz grade
# the global routes' own repair is left out: in the grade's first layout it
# put 437 hold buffers in against the unbalanced tree (92.4 ps of spread),
# most of them no longer needed once the tree was balanced; the hook repairs
# slews and loads, balances the tree, then repairs setup and hold
export SKIP_INCREMENTAL_REPAIR = 1

# the global routes' round of input hold pads the north inputs alone, to
# 25 ps: the south scan inputs' links into the slices keep the stage's 10 ps
# margin, as they have no long M7 wire to mis-estimate, and the grade's
# first routed top lost up to 11 ps of the north inputs' hold from the
# global routes to extraction (18.1 to 7.0 ps on prim_data[52])
export INPUT_HOLD_PORTS = prim_* req_* ret_ready
export INPUT_HOLD_ROUND_MARGIN = 25

# hold mended on the detailed routes' extracted wires: below 12 ps at the
# fast corner a buffer or delay cell on the path takes a slower threshold
# voltage, unless that takes its setup below 25 ps
export POST_DETAIL_ROUTE_TCL = flow/binner/routed_hold.tcl
export ROUTED_HOLD_FLOOR = 12
export ROUTED_SETUP_FLOOR = 25

# each clock gate of the register tree hangs on the buffer of its level
# nearest it, where that is nearer than its own by more than 20 um: the tree
# builder had six of the return queue's entry gates on a buffer 62 to 73 um
# away, and their 444 registers came 13 to 27 ps after the mean at the fast
# corner, the spread's late end and the cause of most of the hold buffers
# on the entries' data inputs
export CLOCK_GATE_PARENT_GAIN = 20
