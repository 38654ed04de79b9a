SLICE := bin_slice
SLICE_BUILD := build/$(SLICE)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_ORFS := $(SLICE_BUILD)/orfs/results/asap7/$(SLICE)/base
SLICE_MACRO_LEFS := $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
SLICE_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib
SLICE_FINAL := $(SLICE_BUILD)/final

# cell libraries by corner, the memories' single views in each
SLICE_LIBS_slow := $(call slow_libs,$(VTS)) $(SLICE_MACRO_LIBS)
SLICE_LIBS_typical := $(subst _SS_,_TT_,$(call slow_libs,$(VTS))) $(SLICE_MACRO_LIBS)
SLICE_LIBS_fast := $(subst _SS_,_FF_,$(call slow_libs,$(VTS))) $(SLICE_MACRO_LIBS)

# RTL files as the slice's design description lists them
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bin_slice.json"))["files"]))')

# synthesis
SLICE_SYNTH_HASH := $(call content_hash,$(SLICE_RTL) constraints/bin_slice_func_layout.sdc \
  tools/synth.tcl tools/tools.mk,$(VTS) $(DONT_USE))
SLICE_SYNTH := $(call stamp,$(SLICE_STAMPS),synth,$(SLICE_SYNTH_HASH))

# floorplan: netlist in, macros, taps, grid, pins and scan flops
SLICE_FLOORPLAN_HASH := $(call content_hash,flow/bin_slice/config.mk \
  $(addprefix flow/common/,dont_use.tcl scan_swap.tcl tapcell.tcl wire_rc.tcl) \
  $(addprefix flow/bin_slice/,macros.tcl pins.tcl pdn.tcl post_pdn.tcl),$(SLICE_SYNTH_HASH))
SLICE_FLOORPLAN := $(call stamp,$(SLICE_STAMPS),floorplan,$(SLICE_FLOORPLAN_HASH))

# global placement, resizing, detailed placement and placed timing
SLICE_PLACE_HASH := $(call content_hash,flow/common/scan_stitch.tcl flow/common/report_placed.tcl,$(SLICE_FLOORPLAN_HASH))
SLICE_PLACE := $(call stamp,$(SLICE_STAMPS),place,$(SLICE_PLACE_HASH))

# clock tree, with timing repaired against it
SLICE_CTS_HASH := $(call content_hash,$(addprefix flow/common/,scan_restitch.tcl report_stage.tcl) \
  $(addprefix flow/bin_slice/,pre_cts.tcl clock_tree.tcl post_cts.tcl),$(SLICE_PLACE_HASH))
SLICE_CTS := $(call stamp,$(SLICE_STAMPS),cts,$(SLICE_CTS_HASH))

# global route, repair on its wires, antenna repair and power recovery
SLICE_GRT_HASH := $(call content_hash,flow/bin_slice/post_grt.tcl flow/common/power_recovery.tcl,$(SLICE_CTS_HASH))
SLICE_GRT := $(call stamp,$(SLICE_STAMPS),grt,$(SLICE_GRT_HASH))

# detailed route and fill
SLICE_ROUTE_HASH := $(call content_hash,,$(SLICE_GRT_HASH))
SLICE_ROUTE := $(call stamp,$(SLICE_STAMPS),route,$(SLICE_ROUTE_HASH))

# final database, DEF, netlist, parasitics and GDS
SLICE_DONE_HASH := $(call content_hash,,$(SLICE_ROUTE_HASH))
SLICE_DONE := $(call stamp,$(SLICE_STAMPS),final,$(SLICE_DONE_HASH))

.PHONY: synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice \
  early-slice check-floorplan-slice equiv-slice
synth-slice: $(SLICE_SYNTH)
floorplan-slice: $(SLICE_FLOORPLAN)
place-slice: $(SLICE_PLACE)
cts-slice: $(SLICE_CTS)
grt-slice: $(SLICE_GRT)
route-slice: $(SLICE_ROUTE)
final-slice: $(SLICE_DONE)

# timing of a stage at the slow and fast corners
# $(1) database, $(2) parasitics (placement, global_routing or extracted),
# $(3) report folder
slice_timing = $(foreach corner,slow fast,\
  ODB=$(SLICE_ORFS)/$(1).odb SDC=constraints/bin_slice_func_layout.sdc SIGNOFF_MODE=func PARASITICS=$(2) \
  CORNER_NAME=$(corner) LIBS='$(SLICE_LIBS_$(corner))' PLATFORM_DIR=$(ASAP7) RC_TCL=flow/common/wire_rc.tcl \
  OUT=$(SLICE_BUILD)/$(3) $(call pnr_script,flow/common/report_stage.tcl,$(SLICE_BUILD)/$(3)/$(corner).log) && \
  cat $(SLICE_BUILD)/$(3)/$(corner).setup.rpt $(SLICE_BUILD)/$(3)/$(corner).hold.rpt &&) true

# stamps name their inputs' content, so a stage needs only that the stage
# before it exists, whatever the files' dates
$(SLICE_SYNTH):
	$(call clear_stamps,$(SLICE_STAMPS),synth)
	$(call synthesize,$(SLICE),$(SLICE_RTL),constraints/bin_slice_func_layout.sdc,$(SLICE_BUILD)/synth,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_LIBS))
	$(call synthesis_summary,$(SLICE_BUILD)/synth)
	touch $@

$(SLICE_FLOORPLAN): | $(SLICE_SYNTH)
	$(call clear_stamps,$(SLICE_STAMPS),floorplan)
	rm -rf $(SLICE_BUILD)/orfs
	$(call layout,$(SLICE),do-yosys do-1_synth do-floorplan)
	touch $@

$(SLICE_PLACE): | $(SLICE_FLOORPLAN)
	$(call clear_stamps,$(SLICE_STAMPS),place)
	$(call layout,$(SLICE),do-place)
	mkdir -p $(SLICE_BUILD)/place
	ODB=$(SLICE_ORFS)/3_place.odb SDC=$(SLICE_ORFS)/3_place.sdc RC_TCL=flow/common/wire_rc.tcl \
	  PLATFORM_DIR=$(ASAP7) LIBS='$(call slow_libs,$(VTS)) $(SLICE_MACRO_LIBS)' OUT=$(SLICE_BUILD)/place \
	  $(call pnr_script,flow/common/report_placed.tcl,$(SLICE_BUILD)/place/report.log)
	cat $(SLICE_BUILD)/place/wns.rpt $(SLICE_BUILD)/place/tns.rpt
	touch $@

$(SLICE_CTS): | $(SLICE_PLACE)
	$(call clear_stamps,$(SLICE_STAMPS),cts)
	$(call layout,$(SLICE),do-cts)
	mkdir -p $(SLICE_BUILD)/cts
	$(call slice_timing,4_cts,placement,cts)
	touch $@

$(SLICE_GRT): | $(SLICE_CTS)
	$(call clear_stamps,$(SLICE_STAMPS),grt)
	$(call layout,$(SLICE),do-5_1_grt)
	mkdir -p $(SLICE_BUILD)/grt
	$(call slice_timing,5_1_grt,global_routing,grt)
	touch $@

$(SLICE_ROUTE): | $(SLICE_GRT)
	$(call clear_stamps,$(SLICE_STAMPS),route)
	$(call layout,$(SLICE),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	touch $@

# the sign-off inputs and hand-off files under final/
$(SLICE_DONE): | $(SLICE_ROUTE)
	$(call clear_stamps,$(SLICE_STAMPS),final)
	$(call layout,$(SLICE),do-finish do-gds)
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_ORFS)/6_final.def $(SLICE_FINAL)/$(SLICE).def
	cp $(SLICE_ORFS)/6_final.v $(SLICE_FINAL)/$(SLICE).v
	cp $(SLICE_ORFS)/6_final.gds $(SLICE_FINAL)/$(SLICE).gds
	cp $(SLICE_ORFS)/6_final.spef $(SLICE_FINAL)/$(SLICE).spef
	cp constraints/bin_slice_func.sdc $(SLICE_FINAL)/$(SLICE).sdc
	$(call slice_timing,6_final,extracted,final)
	touch $@

# hand-off views of the routed slice: its LEF and a Liberty model at each
# corner, each written in a session of its own, since with several corners
# loaded every model gets the slow clock-to-output; the constraints lose
# their driving cell, which the model would count into every arc
SLICE_HANDOFF := $(SLICE_BUILD)/views
slice_handoff_view = PLATFORM_DIR=$(ASAP7) CORNER_NAME=$(1) LIBS='$(SLICE_LIBS_$(1))' ODB=$(SLICE_ORFS)/6_final.odb \
  SPEF=$(SLICE_FINAL)/$(SLICE).spef SDC=$(SLICE_HANDOFF)/bin_slice_views.sdc OUT=$(SLICE_HANDOFF) \
  $(call pnr_script,flow/bin_slice/views.tcl,$(SLICE_HANDOFF)/$(1).log)

.PHONY: abstract-slice-routed
abstract-slice-routed: $(SLICE_DONE)
	mkdir -p $(SLICE_HANDOFF)
	grep -v set_driving_cell constraints/bin_slice_func_layout.sdc > $(SLICE_HANDOFF)/bin_slice_views.sdc
	$(call slice_handoff_view,slow)
	$(call slice_handoff_view,typical)
	$(call slice_handoff_view,fast)
	ls $(SLICE_HANDOFF)/bin_slice.lef $(foreach corner,slow typical fast,$(SLICE_HANDOFF)/bin_slice_$(corner).lib)

# the memories' typical views without power, for sign-off's power analysis
SLICE_POWER_VIEWS := $(SLICE_BUILD)/power_views
.PHONY: power-views-slice
power-views-slice: $(SLICE_POWER_VIEWS)/fakeram_256x64.lib
$(SLICE_POWER_VIEWS)/fakeram_256x64.lib: scripts/sram_power_views.tcl
	tclsh scripts/sram_power_views.tcl $(SLICE_POWER_VIEWS) $(SLICE_MACRO_LIBS)

# whole sign-off of the routed slice
.PHONY: signoff-slice
signoff-slice: $(SLICE_DONE) power-views-slice
	$(call signoff,signoff/bin_slice.toml,--out build/signoff/bin_slice_full)

# early sign-off of the constraints and taps on the placed slice
early-slice: $(SLICE_PLACE)
	$(call signoff,signoff/bin_slice.toml,--early $(SLICE_BUILD)/place/placed.def --out build/signoff_early_slice)

# the placed netlist against the RTL, with scan held off
equiv-slice: $(SLICE_PLACE)
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/place/placed.v,$(SLICE_BUILD)/synth/stages,$(SLICE_BUILD)/equiv,$(SLICE_MACRO_LIBS))
	$(call equivalence_verdict,$(SLICE_BUILD)/equiv)

# the project's own checks on the placed slice, or on the routed one with
# SLICE_CHECK_DEF=build/bin_slice/final/bin_slice.def
SLICE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(SLICE_MACRO_LEFS)
SLICE_CHECK_DEF ?= $(SLICE_BUILD)/place/placed.def
slice_check = LEFS='$(SLICE_LEFS)' DEF=$(SLICE_CHECK_DEF) CONFIG=flow/bin_slice/config.mk \
  $(call open_script,scripts/$(1).tcl,$(SLICE_BUILD)/$(1).log) || true; \
  grep -h "^$(1):" $(SLICE_BUILD)/$(1).log; grep -q "^$(1): PASS" $(SLICE_BUILD)/$(1).log

.PHONY: slvt-slice utilization-slice picture-slice picture-slice-routed
check-floorplan-slice: $(SLICE_PLACE)
	$(call slice_check,check_floorplan)

slvt-slice: $(SLICE_PLACE)
	$(call slice_check,slvt_share)

utilization-slice: $(SLICE_PLACE)
	$(call slice_check,utilization)

picture-slice: $(SLICE_PLACE)
	mkdir -p runs
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE_BUILD)/place/placed.def PNG=runs/bin_slice_placed.png \
	  $(call view_script,flow/common/picture.tcl,$(SLICE_BUILD)/picture.log)

picture-slice-routed: $(SLICE_DONE)
	mkdir -p runs
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE_FINAL)/$(SLICE).def PNG=runs/bin_slice_routed.png RESOLUTION=0.3 \
	  $(call view_script,flow/common/picture.tcl,$(SLICE_BUILD)/picture_routed.log)

.PHONY: picture-clock-slice
picture-clock-slice: $(SLICE_DONE)
	mkdir -p runs
	LEFS='$(SLICE_LEFS)' DEF=$(SLICE_FINAL)/$(SLICE).def PNG=runs/bin_slice_clock_tree.png \
	  $(call view_script,flow/bin_slice/clock_picture.tcl,$(SLICE_BUILD)/picture_clock.log)
