HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_work

# timing views at sign-off's three corners, and parasitics under the names of
# its extraction corners; ASAP7's rules hold one model, so every corner is
# extracted with model 0 and the three files agree
VIEW_CORNERS := slow typical fast
EXTRACT_CORNERS := SS TT FF
EXTRACT_slow := SS
EXTRACT_typical := TT
EXTRACT_fast := FF
EXTRACT_MODEL_INDEX := 0

CELL_LIBS_slow = $(call slow_libs,$(VTS))
CELL_LIBS_typical = $(subst _SS_,_TT_,$(call slow_libs,$(VTS)))
CELL_LIBS_fast = $(subst _SS_,_FF_,$(call slow_libs,$(VTS)))
SENSOR_LIB_slow := droop_temp_sensor_SS.lib
SENSOR_LIB_typical := droop_temp_sensor_TT.lib
SENSOR_LIB_fast := droop_temp_sensor_FF.lib

HANDOFF_TOP := binner.gds binner.lef $(VIEW_CORNERS:%=binner_%.lib) binner.v \
  $(EXTRACT_CORNERS:%=binner_%.spef) binner_func.sdc binner_shift.sdc
HANDOFF_SLICE := bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib) bin_slice.v \
  $(EXTRACT_CORNERS:%=bin_slice_%.spef) bin_slice_func.sdc bin_slice_shift.sdc bin_slice_budgets.sdc
HANDOFF_SENSOR := droop_temp_sensor.lef $(foreach corner,$(VIEW_CORNERS),$(SENSOR_LIB_$(corner))) \
  droop_temp_sensor_model.sv
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_SENSOR))

# the stages in order: the slice to GDS with its views, the top's copy of
# them, the top to GDS, then the files; each make reads the top's stamps
# afresh, since their names follow the slice views that the top holds
.PHONY: handoff handoff-routed-views handoff-files
handoff:
	$(MAKE) --no-print-directory handoff-routed-views
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=routed final-top
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=routed handoff-files

# the slice's views, written again only when the routed slice or their
# scripts change
SLICE_VIEWS_HASH := $(call content_hash,flow/bin_slice/views.tcl constraints/bin_slice_func.sdc,$(SLICE_DONE_HASH))
SLICE_VIEWS_DONE := $(call stamp,$(SLICE_STAMPS),views,$(SLICE_VIEWS_HASH))
$(SLICE_VIEWS_DONE): | $(SLICE_DONE)
	$(call clear_stamps,$(SLICE_STAMPS),views)
	$(MAKE) --no-print-directory abstract-slice-routed
	touch $@

# the top's copy of the slice's views and GDS is replaced only when it
# differs, since a new copy builds the top again from synthesis
handoff-routed-views: $(SLICE_VIEWS_DONE)
	for file in $(SLICE_ROUTED_FILES); do \
	  cmp -s $$file $(SLICE_ROUTED)/$$(basename $$file) || { $(MAKE) --no-print-directory routed-views-top SLICE_BUILT=; break; }; \
	done

# files of earlier hand-offs that the list no longer names are removed
handoff-files: $(HANDOFF_FILES)
	for file in $$(cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sed 's|^\./||'); do \
	  case " $(HANDOFF_FILES:$(HANDOFF)/%=%) " in \
	    *" $$file "*) ;; \
	    *) echo "handoff: removed $(HANDOFF)/$$file, which is no hand-off file"; rm $(HANDOFF)/$$file;; \
	  esac; \
	done
	cd $(HANDOFF) && find . -type f ! -name SHA256SUMS | sort | xargs sha256sum > SHA256SUMS
	ls $(HANDOFF)

# top: layout with the slices merged, netlist, constraints
$(HANDOFF)/binner.gds $(HANDOFF)/binner.v: $(HANDOFF)/binner.%: $(TOP_DONE)
	mkdir -p $(@D)
	cp $(TOP_FINAL)/binner.$* $@

$(addprefix $(HANDOFF)/,binner_func.sdc binner_shift.sdc bin_slice_func.sdc bin_slice_shift.sdc): $(HANDOFF)/%: constraints/%
	mkdir -p $(@D)
	cp $< $@

# parasitics of each level at each extraction corner
# $(1) database, $(2) corner, $(3) SPEF
extract = mkdir -p $(HANDOFF) $(HANDOFF_WORK) && \
  ODB=$(1) CORNER_NAME=$(2) MODEL_INDEX=$(EXTRACT_MODEL_INDEX) PLATFORM_DIR=$(ASAP7) SPEF=$(3) \
  $(call pnr_script,flow/common/extract.tcl,$(HANDOFF_WORK)/$(notdir $(3)).log)

$(HANDOFF)/binner_%.spef: $(TOP_DONE) flow/common/extract.tcl
	$(call extract,$(TOP_ORFS)/6_final.odb,$*,$@)

$(HANDOFF)/bin_slice_%.spef: $(SLICE_DONE) flow/common/extract.tcl
	$(call extract,$(SLICE_ORFS)/6_final.odb,$*,$@)

# the top's own views, one corner a session, from its functional constraints
# without the driving cell, which the model would count into every arc; the
# slices are timed by their views and the sensor by its own
top_view_libs = $(CELL_LIBS_$(1)) $(HANDOFF)/bin_slice_$(1).lib $(HANDOFF)/$(SENSOR_LIB_$(1))
top_view = PLATFORM_DIR=$(ASAP7) CORNER_NAME=$(1) LIBS='$(call top_view_libs,$(1))' ODB=$(TOP_ORFS)/6_final.odb \
  SPEF=$(HANDOFF)/binner_$(EXTRACT_$(1)).spef SDC=$(HANDOFF_WORK)/binner_views.sdc OUT=$(HANDOFF) \
  $(call pnr_script,flow/binner/views.tcl,$(HANDOFF_WORK)/binner_$(1).log)
TOP_VIEW_INPUTS := $(TOP_DONE) $(HANDOFF_WORK)/binner_views.sdc flow/binner/views.tcl

$(HANDOFF_WORK)/binner_views.sdc: constraints/binner_func.sdc
	mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(HANDOFF)/binner.lef $(HANDOFF)/binner_slow.lib &: $(TOP_VIEW_INPUTS) $(call top_view_libs,slow) $(HANDOFF)/binner_SS.spef
	$(call top_view,slow)

$(HANDOFF)/binner_typical.lib: $(TOP_VIEW_INPUTS) $(call top_view_libs,typical) $(HANDOFF)/binner_TT.spef
	$(call top_view,typical)

$(HANDOFF)/binner_fast.lib: $(TOP_VIEW_INPUTS) $(call top_view_libs,fast) $(HANDOFF)/binner_FF.spef
	$(call top_view,fast)

# slice: the views that the top was built and signed off with, its netlist,
# and its port budgets
$(addprefix $(SLICE_ROUTED)/,$(VIEW_CORNERS:%=bin_slice_%.lib) bin_slice.gds): $(SLICE_ROUTED)/bin_slice.lef ;

$(addprefix $(HANDOFF)/,bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib)): $(HANDOFF)/%: $(SLICE_ROUTED)/%
	mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/bin_slice.v: $(SLICE_DONE)
	mkdir -p $(@D)
	cp $(SLICE_FINAL)/bin_slice.v $@

$(HANDOFF)/bin_slice_budgets.sdc: $(HANDOFF)/bin_slice.v constraints/bin_slice_func.sdc scripts/slice_budgets.tcl
	mkdir -p $(HANDOFF_WORK)
	LIBS='$(SLICE_LIBS_slow)' NETLIST=$< DESIGN=$(SLICE) SDC=constraints/bin_slice_func.sdc OUT=$@ \
	  sta -no_init -no_splash -threads 1 -exit scripts/slice_budgets.tcl > $(HANDOFF_WORK)/slice_budgets.log 2>&1 \
	  || { grep -h "^slice_budgets\|Error" $(HANDOFF_WORK)/slice_budgets.log; exit 1; }
	grep -h "^slice_budgets" $(HANDOFF_WORK)/slice_budgets.log

# sensor: its own views and bench model
$(addprefix $(HANDOFF)/,$(HANDOFF_SENSOR)): $(HANDOFF)/%: macros/%
	mkdir -p $(@D)
	cp $< $@
