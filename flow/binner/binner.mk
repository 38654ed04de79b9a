TOP := binner
TOP_BUILD := build/$(TOP)
TOP_STAMPS := $(TOP_BUILD)/stamps
TOP_ORFS := $(TOP_BUILD)/orfs/results/asap7/$(TOP)/base
TOP_SDC ?= constraints/binner_func_layout.sdc

TOP_RTL := $(addprefix rtl/,binner.sv prim_in.sv range_calc.sv bcast_pipe.sv \
  pass_ctrl.sv req_in.sv ret_merge.sv ring_node.sv cfg_cross.sv stat_cross.sv \
  sensor_if.sv reset_sync.sv drop_count.sv clock_gate.sv sync_bit.sv)

# slice views: the routed slice's hand-off views and GDS once
# make routed-views-top has copied them, which the layout to GDS needs, else
# the abstract of the placed slice; SLICE_VIEW_SOURCE=placeholder takes the
# stand-in of the planned size
SLICE_VIEW_SOURCE ?= $(if $(wildcard $(TOP_BUILD)/routed/bin_slice.lef),routed,abstract)
SLICE_VIEWS := $(TOP_BUILD)/$(SLICE_VIEW_SOURCE)
SENSOR_LEF := $(firstword $(wildcard macros/droop_temp_sensor.lef) $(TOP_BUILD)/placeholder/droop_temp_sensor.lef)
SENSOR_LIB := $(firstword $(wildcard macros/droop_temp_sensor_SS.lib) $(TOP_BUILD)/placeholder/droop_temp_sensor.lib)
SENSOR_LIB_FAST := $(firstword $(wildcard macros/droop_temp_sensor_FF.lib) $(TOP_BUILD)/placeholder/droop_temp_sensor.lib)
TOP_MACRO_LEFS = $(SLICE_VIEWS)/bin_slice.lef $(SENSOR_LEF)
TOP_MACRO_LIBS = $(SLICE_VIEWS)/bin_slice_slow.lib $(SENSOR_LIB)
TOP_MACRO_LIBS_FAST = $(SLICE_VIEWS)/bin_slice_fast.lib $(SENSOR_LIB_FAST)
TOP_MACRO_GDS = $(wildcard $(SLICE_VIEWS)/bin_slice.gds)

# placement, the tree and repair time the routed slice by its budgeted view
# at the slow corner, so that the top keeps to its side of the port budgets
TOP_FLOW_MACRO_LIBS = $(firstword $(wildcard $(SLICE_VIEWS)/budgeted/bin_slice_slow.lib) \
  $(SLICE_VIEWS)/bin_slice_slow.lib) $(SENSOR_LIB)
top_layout = TOP_MACRO_LEFS='$(TOP_MACRO_LEFS)' TOP_MACRO_LIBS='$(TOP_FLOW_MACRO_LIBS)' \
  TOP_MACRO_LIBS_FAST='$(TOP_MACRO_LIBS_FAST)' TOP_MACRO_GDS='$(TOP_MACRO_GDS)' \
  SLICE_PORT_ARRIVAL=$(SLICE_VIEWS)/bin_slice_port_arrival.txt TOP_SDC=$(TOP_SDC) $(call layout,$(TOP),$(1))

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
	grep -v set_driving_cell constraints/bin_slice_func_layout.sdc > $(TOP_BUILD)/abstract/bin_slice_views.sdc
	$(call slice_view,slow,$(call slow_libs,$(VTS)))
	$(call slice_view,typical,$(subst _SS_,_TT_,$(call slow_libs,$(VTS))))
	$(call slice_view,fast,$(subst _SS_,_FF_,$(call slow_libs,$(VTS))))
	touch $@

$(TOP_BUILD)/abstract/bin_slice.lef: $(SLICE_ABSTRACT)

# the routed slice's views and GDS, copied from where the slice's flow writes
# them, so that the top keeps one set while the slice is built again; with
# SLICE_BUILT= as the slice stands
SLICE_ROUTED := $(TOP_BUILD)/routed
SLICE_ROUTED_FILES := $(SLICE_HANDOFF)/bin_slice.lef \
  $(foreach corner,slow typical fast,$(SLICE_HANDOFF)/bin_slice_$(corner).lib) $(SLICE_FINAL)/bin_slice.gds \
  $(SLICE_HANDOFF)/bin_slice_port_arrival.txt $(SLICE_HANDOFF)/bin_slice_port_arrival_fast.txt
.PHONY: routed-views-top
routed-views-top: $(if $(SLICE_BUILT),abstract-slice-routed)
	mkdir -p $(SLICE_ROUTED)/budgeted
	cp $(SLICE_ROUTED_FILES) $(SLICE_ROUTED)
	python3 scripts/budget_view.py --lib $(SLICE_ROUTED)/bin_slice_slow.lib --sdc constraints/bin_slice_func_layout.sdc \
	  --arrival $(SLICE_HANDOFF)/bin_slice_port_arrival.txt --out $(SLICE_ROUTED)/budgeted/bin_slice_slow.lib

$(SLICE_ROUTED)/bin_slice.lef:
	$(MAKE) --no-print-directory routed-views-top

# synthesis with the slices and the sensor as black boxes
TOP_SYNTH_HASH := $(call content_hash,$(TOP_RTL) $(TOP_SDC) tools/synth.tcl tools/tools.mk \
  $(wildcard $(SLICE_VIEWS)/bin_slice.lef $(SLICE_VIEWS)/bin_slice_slow.lib $(SLICE_VIEWS)/budgeted/bin_slice_slow.lib),$(VTS) $(DONT_USE) \
  $(SLICE_VIEW_SOURCE))
TOP_SYNTH := $(call stamp,$(TOP_STAMPS),synth,$(TOP_SYNTH_HASH))

# floorplan: netlist in, slices and sensor, taps, grid, blockages and pins
TOP_FLOORPLAN_HASH := $(call content_hash,$(addprefix flow/binner/,floorplan.tcl pins.tcl pdn.tcl \
  blockages.tcl config.mk) $(addprefix flow/common/,dont_use.tcl tapcell.tcl scan_swap.tcl wire_rc.tcl),$(TOP_SYNTH_HASH))
TOP_FLOORPLAN := $(call stamp,$(TOP_STAMPS),floorplan,$(TOP_FLOORPLAN_HASH))

# global placement, scan chains, resizing, detailed placement and placed timing
TOP_PLACE_HASH := $(call content_hash,$(addprefix flow/binner/,scan_stitch.tcl repair_placed.tcl \
  report_placed.tcl),$(TOP_FLOORPLAN_HASH))
TOP_PLACE := $(call stamp,$(TOP_STAMPS),place,$(TOP_PLACE_HASH))

# clock trees, with timing repaired against them
TOP_CTS_HASH := $(call content_hash,$(addprefix flow/binner/,pre_cts.tcl clock_tree.tcl post_cts.tcl scan_segments.tcl \
  placed_netlist.tcl) \
  $(addprefix flow/common/,scan_restitch.tcl report_stage.tcl) $(wildcard $(SLICE_VIEWS)/bin_slice_port_arrival.txt),$(TOP_PLACE_HASH))
TOP_CTS := $(call stamp,$(TOP_STAMPS),cts,$(TOP_CTS_HASH))

# global route, clock balance, repair on its wires, antenna repair and power
# recovery
TOP_GRT_HASH := $(call content_hash,flow/binner/post_grt.tcl flow/binner/clock_balance.tcl flow/binner/port_buffers.tcl flow/binner/slice_output_hold.tcl flow/binner/slice_input_hold.tcl flow/common/power_recovery.tcl \
  $(wildcard $(SLICE_VIEWS)/bin_slice_port_arrival_fast.txt),$(TOP_CTS_HASH))
TOP_GRT := $(call stamp,$(TOP_STAMPS),grt,$(TOP_GRT_HASH))

# detailed route, hold on its extracted wires and fill
TOP_ROUTE_HASH := $(call content_hash,flow/binner/routed_hold.tcl,$(TOP_GRT_HASH))
TOP_ROUTE := $(call stamp,$(TOP_STAMPS),route,$(TOP_ROUTE_HASH))

# final database, DEF, netlist, parasitics and the GDS with the slices merged
TOP_DONE_HASH := $(call content_hash,,$(TOP_ROUTE_HASH) $(SLICE_VIEW_SOURCE) \
  $(shell cat $(TOP_MACRO_GDS) /dev/null | sha256sum | cut -c1-16))
TOP_DONE := $(call stamp,$(TOP_STAMPS),final,$(TOP_DONE_HASH))
TOP_FINAL := $(TOP_BUILD)/final

$(TOP_SYNTH) $(TOP_FLOORPLAN) $(TOP_PLACE) $(TOP_CTS) $(TOP_GRT) $(TOP_ROUTE) $(TOP_DONE) $(SLICE_ABSTRACT): THREADS = 4

.PHONY: abstract-slice synth-top floorplan-top place-top cts-top grt-top route-top final-top \
  early-top check-floorplan-top check-floorplan-top-routed check-placed-top slvt-top fault-top picture-top picture-top-routed picture-clock-top signoff-top sensor-ir-top
abstract-slice: $(SLICE_ABSTRACT)
synth-top: $(TOP_SYNTH)
floorplan-top: $(TOP_FLOORPLAN)
place-top: $(TOP_PLACE)
cts-top: $(TOP_CTS)
grt-top: $(TOP_GRT)
route-top: $(TOP_ROUTE)
final-top: $(TOP_DONE)

# timing of a stage at the slow and fast corners, each alone, as sign-off
# takes it
# $(1) database, $(2) parasitics (placement, global_routing or extracted),
# $(3) report folder
TOP_LIBS_slow = $(call slow_libs,$(VTS)) $(TOP_MACRO_LIBS)
TOP_LIBS_fast = $(subst _SS_,_FF_,$(call slow_libs,$(VTS))) $(TOP_MACRO_LIBS_FAST)
top_timing = $(foreach corner,slow fast,\
  ODB=$(TOP_ORFS)/$(1).odb SDC=$(TOP_SDC) SIGNOFF_MODE=func PARASITICS=$(2) \
  CORNER_NAME=$(corner) LIBS='$(TOP_LIBS_$(corner))' PLATFORM_DIR=$(ASAP7) RC_TCL=flow/common/wire_rc.tcl \
  OUT=$(TOP_BUILD)/$(3) $(call pnr_script,flow/common/report_stage.tcl,$(TOP_BUILD)/$(3)/$(corner).log) && \
  cat $(TOP_BUILD)/$(3)/$(corner).setup.rpt $(TOP_BUILD)/$(3)/$(corner).hold.rpt &&) true

# stamps name their inputs' content, so a stage needs only that the stage
# before it exists, whatever the files' dates
$(TOP_SYNTH): | $(SLICE_VIEWS)/bin_slice.lef $(TOP_BUILD)/placeholder/bin_slice.lef
	$(call clear_stamps,$(TOP_STAMPS),synth)
	$(call synthesize,$(TOP),$(TOP_RTL),$(TOP_SDC),$(TOP_BUILD)/synth,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	$(call synthesis_summary,$(TOP_BUILD)/synth)
	touch $@

$(TOP_FLOORPLAN): | $(TOP_SYNTH)
	$(call clear_stamps,$(TOP_STAMPS),floorplan)
	rm -rf $(TOP_BUILD)/orfs
	$(call top_layout,do-yosys do-1_synth do-floorplan)
	touch $@

$(TOP_PLACE): | $(TOP_FLOORPLAN)
	$(call clear_stamps,$(TOP_STAMPS),place)
	$(call top_layout,do-place)
	PLATFORM_DIR=$(ASAP7) LIBS='$(call slow_libs,$(VTS)) $(TOP_MACRO_LIBS)' ODB=$(TOP_ORFS)/3_place.odb SDC=$(TOP_SDC) \
	  OUT=$(TOP_BUILD)/place $(call pnr_script,flow/binner/report_placed.tcl,$(TOP_BUILD)/place.log)
	grep -E "^(cells|wns|tns|worst)" $(TOP_BUILD)/place.log
	touch $@

$(TOP_CTS): | $(TOP_PLACE)
	$(call clear_stamps,$(TOP_STAMPS),cts)
	$(call top_layout,do-cts)
	mkdir -p $(TOP_BUILD)/cts
	ODB=$(TOP_ORFS)/4_cts.odb OUT=$(TOP_BUILD)/cts $(call pnr_script,flow/binner/placed_netlist.tcl,$(TOP_BUILD)/cts/def.log)
	$(call top_timing,4_cts,placement,cts)
	touch $@

$(TOP_GRT): | $(TOP_CTS)
	$(call clear_stamps,$(TOP_STAMPS),grt)
	$(call top_layout,do-5_1_grt)
	mkdir -p $(TOP_BUILD)/grt
	$(call top_timing,5_1_grt,global_routing,grt)
	touch $@

$(TOP_ROUTE): | $(TOP_GRT)
	$(call clear_stamps,$(TOP_STAMPS),route)
	$(call top_layout,do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# the sign-off inputs and hand-off files under final/
$(TOP_DONE): | $(TOP_ROUTE)
	$(call clear_stamps,$(TOP_STAMPS),final)
	$(call top_layout,do-finish do-gds)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_ORFS)/6_final.def $(TOP_FINAL)/$(TOP).def
	cp $(TOP_ORFS)/6_final.v $(TOP_FINAL)/$(TOP).v
	cp $(TOP_ORFS)/6_final.gds $(TOP_FINAL)/$(TOP).gds
	cp $(TOP_ORFS)/6_final.spef $(TOP_FINAL)/$(TOP).spef
	$(call top_timing,6_final,extracted,final)
	touch $@

# whole sign-off of the routed top, on the routed slice's views and GDS
signoff-top: $(TOP_DONE)
	$(call signoff,signoff/binner.toml,--out build/signoff/binner_full -D slice_views=$(SLICE_VIEWS))

# static drop at the sensor's supply pins, from the drop analysis of the
# whole sign-off run; tests/cases/sensor_ir_drop holds one that fails
SENSOR_IR ?= build/signoff/binner_full/ir
sensor-ir-top:
	python3 scripts/sensor_ir.py --ir $(SENSOR_IR)

picture-top-routed: $(TOP_DONE)
	mkdir -p runs
	DEF=$(TOP_FINAL)/$(TOP).def PNG=runs/binner_routed.png RESOLUTION=0.45 \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call view_script,flow/binner/picture.tcl,$(TOP_BUILD)/picture_routed.log)

# clk's tree over the routed top
picture-clock-top: $(TOP_DONE)
	mkdir -p runs
	DEF=$(TOP_FINAL)/$(TOP).def PNG=runs/binner_clock_tree.png \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call view_script,flow/binner/clock_picture.tcl,$(TOP_BUILD)/picture_clock.log)

# floorplan rules of the top on a placed or routed DEF
TOP_CHECK_DEF ?= $(TOP_BUILD)/place/binner.def
check-floorplan-top: | $(TOP_PLACE)
	DEF=$(TOP_CHECK_DEF) \
	  LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)' \
	  $(call pnr_script,flow/binner/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan.log) \
	  || { grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan.log

# the same rules on the routed database, whose routing blockages the stock
# final DEF leaves out
check-floorplan-top-routed: | $(TOP_DONE)
	ODB=$(TOP_ORFS)/6_final.odb $(call pnr_script,flow/binner/check_floorplan.tcl,$(TOP_BUILD)/check_floorplan_routed.log) \
	  || { grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan_routed.log; exit 1; }
	grep -E "^(PASS|FAIL)" $(TOP_BUILD)/check_floorplan_routed.log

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
