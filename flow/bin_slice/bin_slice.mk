SLICE := bin_slice
SLICE_BUILD := build/$(SLICE)
SLICE_STAMPS := $(SLICE_BUILD)/stamps
SLICE_ORFS := $(SLICE_BUILD)/orfs/results/asap7/$(SLICE)/base
SLICE_MACRO_LEFS := $(ASAP7)/lef/fakeram_256x64.lef $(ASAP7)/lef/fakeregfile_128x64.lef
SLICE_MACRO_LIBS := $(ASAP7)/lib/NLDM/fakeram_256x64.lib $(ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# RTL files as the slice's design description lists them
SLICE_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/bin_slice.json"))["files"]))')

# synthesis
SLICE_SYNTH_HASH := $(call content_hash,$(SLICE_RTL) constraints/bin_slice_func.sdc \
  tools/synth.tcl tools/tools.mk,$(VTS) $(DONT_USE))
SLICE_SYNTH := $(call stamp,$(SLICE_STAMPS),synth,$(SLICE_SYNTH_HASH))

# floorplan: netlist in, macros, taps, grid, pins and scan flops
SLICE_FLOORPLAN_HASH := $(call content_hash,flow/bin_slice/config.mk \
  $(addprefix flow/common/,scan_swap.tcl tapcell.tcl wire_rc.tcl) \
  $(addprefix flow/bin_slice/,macros.tcl pins.tcl pdn.tcl),$(SLICE_SYNTH_HASH))
SLICE_FLOORPLAN := $(call stamp,$(SLICE_STAMPS),floorplan,$(SLICE_FLOORPLAN_HASH))

# global placement, resizing, detailed placement and placed timing
SLICE_PLACE_HASH := $(call content_hash,flow/common/scan_stitch.tcl flow/common/report_placed.tcl,$(SLICE_FLOORPLAN_HASH))
SLICE_PLACE := $(call stamp,$(SLICE_STAMPS),place,$(SLICE_PLACE_HASH))

.PHONY: synth-slice floorplan-slice place-slice early-slice check-floorplan-slice equiv-slice
synth-slice: $(SLICE_SYNTH)
floorplan-slice: $(SLICE_FLOORPLAN)
place-slice: $(SLICE_PLACE)

# stamps name their inputs' content, so a stage needs only that the stage
# before it exists, whatever the files' dates
$(SLICE_SYNTH):
	$(call clear_stamps,$(SLICE_STAMPS),synth)
	$(call synthesize,$(SLICE),$(SLICE_RTL),constraints/bin_slice_func.sdc,$(SLICE_BUILD)/synth,$(SLICE_MACRO_LEFS),$(SLICE_MACRO_LIBS))
	grep -h "FLOW-040" $(SLICE_BUILD)/synth/synth.log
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

# early sign-off of the constraints and taps on the placed slice
early-slice: $(SLICE_PLACE)
	$(call signoff,signoff/bin_slice.toml,--early $(SLICE_BUILD)/place/placed.def --out build/signoff_early_slice)

# the placed netlist against the RTL, with scan held off
equiv-slice: $(SLICE_PLACE)
	$(call equivalence,$(SLICE),$(SLICE_RTL),$(SLICE_BUILD)/place/placed.v,$(SLICE_BUILD)/synth/stages,$(SLICE_BUILD)/equiv,$(SLICE_MACRO_LIBS))
	grep -h "Verdict" $(SLICE_BUILD)/equiv/eqcheck.log

# the project's own checks on the placed slice
SLICE_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(SLICE_MACRO_LEFS)
slice_check = LEFS='$(SLICE_LEFS)' DEF=$(SLICE_BUILD)/place/placed.def CONFIG=flow/bin_slice/config.mk \
  $(call open_script,scripts/$(1).tcl,$(SLICE_BUILD)/$(1).log) || true; \
  grep -h "^$(1):" $(SLICE_BUILD)/$(1).log; grep -q "^$(1): PASS" $(SLICE_BUILD)/$(1).log

.PHONY: slvt-slice utilization-slice picture-slice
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
