TOP := binner
TOP_BUILD := build/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS := $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base
TOP_SDC ?= constraints/binner_func.sdc

TOP_RTL := $(addprefix rtl/,binner.sv prim_in.sv range_calc.sv bcast_pipe.sv \
  pass_ctrl.sv req_in.sv ret_merge.sv ring_node.sv cfg_cross.sv stat_cross.sv \
  sensor_if.sv reset_sync.sv drop_count.sv clock_gate.sv sync_bit.sv)

# slice views: the abstract of the placed slice, or with
# SLICE_VIEW_SOURCE=placeholder the stand-in of the planned size
SLICE_VIEW_SOURCE ?= abstract
SLICE_VIEWS := $(TOP_BUILD)/$(SLICE_VIEW_SOURCE)
SENSOR_LEF := $(firstword $(wildcard macros/droop_temp_sensor.lef) $(TOP_BUILD)/placeholder/droop_temp_sensor.lef)
SENSOR_LIB := $(firstword $(wildcard macros/droop_temp_sensor_SS.lib) $(TOP_BUILD)/placeholder/droop_temp_sensor.lib)
TOP_MACRO_LEFS = $(SLICE_VIEWS)/bin_slice.lef $(SENSOR_LEF)
TOP_MACRO_LIBS = $(SLICE_VIEWS)/bin_slice_slow.lib $(SENSOR_LIB)
top_layout = TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' TOP_MACRO_LIBS='$(TOP_MACRO_LIBS)' \
  TOP_SDC=$(TOP_SDC) $(call layout,$(TOP),$(1))

# stand-in views, and the abstract written from the placed slice
$(TOP_BUILD)/placeholder/bin_slice.lef: flow/binner/placeholder_views.tcl
	tclsh flow/binner/placeholder_views.tcl $(@D)

SLICE_ABSTRACT_HASH := $(call content_hash,flow/binner/abstract.tcl,$(SLICE_PLACE_HASH))
SLICE_ABSTRACT := $(call stamp,$(TOP_STAMPS),abstract,$(SLICE_ABSTRACT_HASH))

# each corner's view in a session of its own, from the slice's constraints
# without the driving cell, which the model would count into every arc
SLICE_VIEW_LIBS := $(SLICE_MACRO_LIBS)
slice_view = PLATFORM_DIR=$(ASAP7) CORNER_NAME=$(1) LIBS='$(2) $(SLICE_VIEW_LIBS)' ODB=$(SLICE_ORFS)/3_place.odb \
  SDC=$(TOP_BUILD)/abstract/bin_slice_views.sdc OUT=$(TOP_BUILD)/abstract \
  $(call pnr_script,flow/binner/abstract.tcl,$(TOP_BUILD)/abstract/$(1).log)

# SLICE_BUILT= takes the slice's placed database as it stands, without
# rebuilding the slice first
SLICE_BUILT ?= $(SLICE_PLACE)
$(SLICE_ABSTRACT): $(SLICE_BUILT)
	$(call clear_stamps,$(TOP_STAMPS),abstract)
	mkdir -p $(TOP_BUILD)/abstract
	grep -v set_driving_cell constraints/bin_slice_func.sdc > $(TOP_BUILD)/abstract/bin_slice_views.sdc
	$(call slice_view,slow,$(call slow_libs,$(VTS)))
	$(call slice_view,typical,$(subst _SS_,_TT_,$(call slow_libs,$(VTS))))
	$(call slice_view,fast,$(subst _SS_,_FF_,$(call slow_libs,$(VTS))))
	touch $@

$(TOP_BUILD)/abstract/bin_slice.lef: $(SLICE_ABSTRACT)

# synthesis with the slices and the sensor as black boxes
TOP_SYNTH_HASH := $(call content_hash,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk \
  $(wildcard $(SLICE_VIEWS)/bin_slice.lef $(SLICE_VIEWS)/bin_slice_slow.lib),$(VTS) $(DONT_USE) \
  $(SLICE_VIEW_SOURCE))
TOP_SYNTH := $(call stamp,$(TOP_STAMPS),synth,$(TOP_SYNTH_HASH))

# floorplan: netlist in, slices and sensor, taps, grid, blockages and pins
TOP_FLOORPLAN_HASH := $(call content_hash,$(addprefix flow/binner/,floorplan.tcl pins.tcl pdn.tcl \
  blockages.tcl config.mk) flow/common/tapcell.tcl,$(TOP_SYNTH_HASH))
TOP_FLOORPLAN := $(call stamp,$(TOP_STAMPS),floorplan,$(TOP_FLOORPLAN_HASH))

# global placement, resizing, detailed placement and placed timing
TOP_PLACE_HASH := $(call content_hash,flow/binner/repair_placed.tcl flow/binner/report_placed.tcl \
  flow/common/wire_rc.tcl,$(TOP_FLOORPLAN_HASH))
TOP_PLACE := $(call stamp,$(TOP_STAMPS),place,$(TOP_PLACE_HASH))

$(TOP_SYNTH) $(TOP_FLOORPLAN) $(TOP_PLACE) $(SLICE_ABSTRACT): THREADS = 4

.PHONY: abstract-slice synth-top floorplan-top place-top early-top check-floorplan-top check-placed-top slvt-top fault-top picture-top
abstract-slice: $(SLICE_ABSTRACT)
synth-top: $(TOP_SYNTH)
floorplan-top: $(TOP_FLOORPLAN)
place-top: $(TOP_PLACE)

$(TOP_SYNTH): $(TOP_RTL) $(TOP_SDC) $(SLICE_VIEWS)/bin_slice.lef $(TOP_BUILD)/placeholder/bin_slice.lef
	$(call clear_stamps,$(TOP_STAMPS),synth)
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	$(call synthesis_summary,$(TOP_BUILD)/synth)
	touch $@

$(TOP_FLOORPLAN): $(TOP_SYNTH)
	$(call clear_stamps,$(TOP_STAMPS),floorplan)
	rm -rf $(TOP_BUILD)/orfs
	$(call top_layout,do-yosys do-1_synth do-floorplan)
	touch $@

$(TOP_PLACE): $(TOP_FLOORPLAN)
	$(call clear_stamps,$(TOP_STAMPS),place)
	$(call top_layout,do-place)
	PLATFORM_DIR=$(ASAP7) LIBS='$(call slow_libs,$(VTS)) $(TOP_MACRO_LIBS)' ODB=$(TOP_ORFS)/3_place.odb SDC=$(TOP_SDC) \
	  OUT=$(TOP_BUILD)/place $(call pnr_script,flow/binner/report_placed.tcl,$(TOP_BUILD)/place.log)
	grep -E "^(cells|wns|tns|worst)" $(TOP_BUILD)/place.log
	touch $@

# floorplan rules of the top on a placed or routed DEF
TOP_CHECK_DEF ?= $(TOP_BUILD)/place/binner.def
check-floorplan-top: $(TOP_PLACE)
	DEF=$(TOP_CHECK_DEF) \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call pnr_script,flow/binner/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log) \
	  || { grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan.log

# the placed top against both modes' constraints: unconstrained endpoints,
# constraints that match nothing, illegal macros and unconnected supplies
check-placed-top: $(TOP_PLACE)
	status=0; \
	for sdc in constraints/binner_func.sdc constraints/binner_shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  ODB=$(TOP_ORFS)/3_place.odb SDC=$$sdc LIBS='$(call slow_libs,$(VTS)) $(TOP_MACRO_LIBS)' \
	    $(call pnr_script,scripts/ci_check_placed.tcl,$(TOP_BUILD)/check_placed_$$mode.log) || status=1; \
	  grep -h '^ci_check_placed:' $(TOP_BUILD)/check_placed_$$mode.log | sed "s/^/$$mode /" || status=1; \
	done; \
	exit $$status

# share of SLVT cells among the placed standard cells
slvt-top: $(TOP_PLACE)
	DEF=$(TOP_BUILD)/place/binner.def \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call pnr_script,scripts/slvt_share.tcl,$(TOP_BUILD)/slvt_share.log) \
	  || { grep slvt_share $(TOP_BUILD)/slvt_share.log; exit 1; }
	grep slvt_share $(TOP_BUILD)/slvt_share.log

# one deliberate floorplan fault in a placed DEF, for the checks above
fault-top:
	FAULT=$(FAULT) DEF=$(TOP_CHECK_DEF) \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call pnr_script,tests/faults/binner_floorplan.tcl,$(TOP_BUILD)/fault_$(FAULT).log)

early-top: $(TOP_PLACE)
	$(call signoff,signoff/binner.toml,--early $(TOP_BUILD)/place/binner.def --out build/signoff_early_top -D slice_views=$(SLICE_VIEWS))

picture-top: $(TOP_PLACE)
	mkdir -p runs
	DEF=$(TOP_BUILD)/place/binner.def PNG=runs/binner_placed.png \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call view_script,flow/binner/picture.tcl,$(TOP_BUILD)/picture.log)
