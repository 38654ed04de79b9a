include tools/tools.mk

export DESIGN_NAME = binner
export PLATFORM = asap7
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export OPENROAD_EXE = $(PNR_EXE)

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

# placement
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = flow/common/wire_rc.tcl
export POST_DETAIL_PLACE_TCL = flow/binner/repair_placed.tcl
export SKIP_REPORT_METRICS = 1
