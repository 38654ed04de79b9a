BINNER_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(BINNER_FLOW_DIR)/../..)

export DESIGN_NAME = binner
export DESIGN_NICKNAME = binner
export PLATFORM = asap7
export WORK_HOME = $(PROJECT_DIR)/build/binner/flow
export NUM_CORES ?= 4

# netlist and constraints
export SYNTH_NETLIST_FILES = $(PROJECT_DIR)/build/binner/synth/binner.v
export SDC_FILE = $(PROJECT_DIR)/constraints/binner.sdc
export CORNER = WC
export ASAP7_USE_VT = RVT LVT

# macro views: the slice abstract once it is written, else the stand-in
SLICE_VIEWS ?= $(PROJECT_DIR)/build/binner/placeholder
SENSOR_VIEWS ?= $(if $(wildcard $(PROJECT_DIR)/macros/droop_temp_sensor.lef),$(PROJECT_DIR)/macros,$(PROJECT_DIR)/build/binner/placeholder)
export ADDITIONAL_LEFS = $(SLICE_VIEWS)/bin_slice.lef $(SENSOR_VIEWS)/droop_temp_sensor.lef
export ADDITIONAL_LIBS = $(SLICE_VIEWS)/bin_slice.lib $(SENSOR_VIEWS)/droop_temp_sensor.lib

# floorplan: two rows of four slices around the spine, die sized from the slice
export SLICE_CHANNEL = 8.0
export SLICE_EDGE = 4.0
export SPINE_HEIGHT = 36.0
export SENSOR_HALO = 3.0
SLICE_SIZE := $(shell awk '$$1 == "SIZE" {print $$2, $$4; exit}' $(SLICE_VIEWS)/bin_slice.lef)
DIE_WIDTH := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 4 * $$1 + 3 * $(SLICE_CHANNEL) + 2 * $(SLICE_EDGE)}')
DIE_HEIGHT := $(shell echo $(SLICE_SIZE) | awk '{printf "%.3f", 2 * $$2 + $(SPINE_HEIGHT) + 2 * $(SLICE_EDGE)}')
export DIE_AREA = 0 0 $(DIE_WIDTH) $(DIE_HEIGHT)
export CORE_AREA = 1.08 1.08 $(shell echo $(DIE_WIDTH) $(DIE_HEIGHT) | awk '{printf "%.3f %.3f", $$1 - 1.08, $$2 - 1.08}')
export MACRO_PLACEMENT_TCL = $(BINNER_FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(BINNER_FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(BINNER_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(BINNER_FLOW_DIR)/blockages.tcl

# placement
export PLACE_DENSITY = 0.45
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
