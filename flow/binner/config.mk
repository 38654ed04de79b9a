include tools/tools.mk

export DESIGN_NAME = binner
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export OPENROAD_EXE = $(PNR_EXE)
export LAYER_PARASITICS_FILE = flow/common/wire_rc.tcl

# corners: the slow one for setup, the fast one for hold, the slices' and the
# sensor's views in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_MACRO_LIBS_FAST)

# netlist, constraints and macro views, named by flow/binner/binner.mk
export SYNTH_NETLIST_FILES = build/binner/synth/binner.v
export SDC_FILE = $(TOP_SDC)
export ADDITIONAL_LEFS = $(TOP_MACRO_LEFS)
export ADDITIONAL_LIBS = $(TOP_MACRO_LIBS)

# floorplan: two rows of four slices around the spine, die sized from the slice
export SLICE_CHANNEL = 8.0
export SLICE_EDGE = 4.0
export SPINE_HEIGHT = 36.0
export SENSOR_HALO = 3.0
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(firstword $(TOP_MACRO_LEFS)))
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 4 * $$1 + 3 * $(SLICE_CHANNEL) + 2 * $(SLICE_EDGE)}')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(SLICE_EDGE)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export FOOTPRINT_TCL = flow/binner/pins.tcl
export PRE_FLOORPLAN_TCL = flow/common/dont_use.tcl
export POST_FLOORPLAN_TCL = flow/common/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4

# slices, sensor, rows and taps
export MACRO_PLACEMENT_TCL = flow/binner/floorplan.tcl
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export TAPCELL_TCL = flow/common/tapcell.tcl

# power grid, then the sensor's signal blockages
export PDN_TCL = flow/binner/pdn.tcl
export POST_PDN_TCL = flow/binner/blockages.tcl

# placement, with the top's two scan chains stitched after global placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/binner/scan_stitch.tcl
# port buffers named, or the placer's port buffering takes the smallest
# buffer, which with the HB cells free is a delay cell
export BUFFER_PORTS_ARGS = -buffer_cell BUFx2_ASAP7_75t_R
export SCAN_CHAINS = clk:scan_in[16]:scan_out[16] ring_clk:scan_in[17]:scan_out[17]
# after the tree the chains are stitched again leaf by leaf, in strips half a
# slice wide from west to east, so that they pass the sensor once, and within
# a strip in the tree's order
export SCAN_CHAIN_STRIP = 58.2
export SCAN_CHAIN_ORDER = tree
# each slice chain, 1,454 flops on scan_in[0] and 1,453 on scan_in[1], takes
# this many of the top's clk flops behind it, which leaves 1,528 on chain 16
export SCAN_SEGMENT_FLOPS = 74 75
export POST_DETAIL_PLACE_TCL = flow/binner/repair_placed.tcl
export SKIP_REPORT_METRICS = 1
export SETUP_SLACK_MARGIN = 15
# hold at 10 ps: the flow's fast-corner hold on the routed top came within
# 2 ps of sign-off's, and each ps of hold padding on the north inputs costs
# about two of setup at the slow corner
export HOLD_SLACK_MARGIN = 10

# clock tree: the builder balances the top's registers with the slices'
# clock pins taken off clk, and the post-tree hook gives the slices a branch
# that leads the registers by the slice's own port arrival; root-only rules,
# since double-spaced clock wires crowded the lanes beside the sensor (two
# tracks of global-route overflow with the builder's default); then timing
# is repaired against the built tree; every clock cell is LVT, as in the
# slice, so that the branch, the register tree and the slice's own tree keep
# the same ratio of delay between the slow and fast corners
export PRE_CTS_TCL = flow/binner/pre_cts.tcl
export CLOCK_GATE_REACH = 30
export CTS_ARGS = $(call balanced_tree_args,BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L,15,-apply_ndr root_only)
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = flow/binner/post_cts.tcl
export TIMING_SDC = $(TOP_SDC)
export SLICE_PORT_ARRIVAL

# routing: signals on M2 to M7, clocks from M4, a second round of repair on
# the global routes, antennas repaired after global and after detailed routing
# (recovery keeps every edge it drives within 240 ps, three quarters of the
# libraries' 320 ps, for the routes' estimate)
export POST_GLOBAL_ROUTE_TCL = flow/binner/post_grt.tcl
export RECOVERY_SETUP_FLOOR = 60
export RECOVERY_HOLD_FLOOR = 15
export RECOVERY_SLEW_LIMIT = 240
# slice inputs kept 16 ps after the slices' mean port arrival at the fast
# corner as the top sees it: 4 ps of the budgets' margin, about 8 ps by
# which that mean fell short of flat timing's (u_slice_1: 221.2 against
# 228.9 ps) and 4 ps for the routes' estimate
export SLICE_INPUT_KEEP = 16
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# GDS with the slices' own merged in; the memories inside them and the sensor
# have no layout of their own here
export ADDITIONAL_GDS = $(TOP_MACRO_GDS)
export GDS_ALLOW_EMPTY = fake.*|droop_temp_sensor
