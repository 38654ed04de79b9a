include tools/tools.mk

export DESIGN_NAME = bin_slice
export PLATFORM = asap7
export OPENROAD_EXE = $(PNR_EXE)

# libraries: RVT first, which gives taps, ties and hold buffers, and the slow
# corner for every stage
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
export GDS_ALLOW_EMPTY = fake.*
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# corners: the slow one for setup, the fast one for hold, the macros' views in
# both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# synthesis: the netlist comes in from outside the flow
export SYNTH_NETLIST_FILES = build/bin_slice/synth/bin_slice.v
export SDC_FILE = constraints/bin_slice_func_layout.sdc

# floorplan: 2008 sites by 368 rows, the core two rows and twenty sites in
export DIE_AREA = 0 0 108.432 99.36
export CORE_AREA = 1.08 0.54 107.352 98.82
export REMOVE_ABC_BUFFERS = 0
export PRE_FLOORPLAN_TCL = flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export IO_CONSTRAINTS = flow/bin_slice/pins.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M4

# macros, rows and taps
export MACRO_PLACEMENT_TCL = flow/bin_slice/macros.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = flow/common/tapcell.tcl

# power grid
export PDN_TCL = flow/bin_slice/pdn.tcl
export POST_PDN_TCL = flow/bin_slice/post_pdn.tcl

# placement, with the scan chains stitched after global placement
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = flow/common/scan_stitch.tcl
# port buffers named, or the placer's port buffering takes the smallest
# buffer, which with the HB cells free is a delay cell
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export SCAN_CHAINS = scan_in[0]:scan_out[0] scan_in[1]:scan_out[1]
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# setup repaired to 45 ps: at 15 ps the render and buffer gates' netlist
# came out at 33 ps after routing, on the descriptor FIFO's pop
export SETUP_SLACK_MARGIN = 45
export HOLD_SLACK_MARGIN = 10

# clock tree: LVT buffers balanced to 15 ps with no skew on purpose, the
# memories off the clock net while it is built and on a branch of their own
# after, each clocked by its slacks against the aims below
export CTS_ARGS = $(call balanced_tree_args,BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L,15)
export PRE_CTS_TCL = flow/bin_slice/pre_cts.tcl
export POST_CTS_TCL = flow/bin_slice/post_cts.tcl
export MEMORY_TRUNK_BUFFER = BUFx16f_ASAP7_75t_L
export MEMORY_CLOCK_BUFFERS = BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L
export MEMORY_HOLD_AIM = 30
export MEMORY_SETUP_AIM = 60
export SKIP_CTS_REPAIR_TIMING = 1
export TIMING_SDC = constraints/bin_slice_func_layout.sdc

# routing: antennas repaired after global and after detailed routing, the
# input ports' hold padded to 16 ps on the global routes, then power
# recovered on the global routes above a setup floor of 60 ps, the
# specification's 40 ps and 20 ps for the routes' estimate
# (recovery keeps every edge it drives within 240 ps, three quarters of the
# libraries' 320 ps, for the routes' estimate)
export POST_GLOBAL_ROUTE_TCL = flow/bin_slice/post_grt.tcl
export INPUT_HOLD_MARGIN = 16
export RECOVERY_SETUP_FLOOR = 60
export RECOVERY_HOLD_FLOOR = 15
export RECOVERY_SLEW_LIMIT = 240
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5
