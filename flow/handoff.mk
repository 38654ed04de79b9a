HANDOFF := build/handoff
HANDOFF_REPORTS := $(HANDOFF)/reports
HANDOFF_WORK := build/handoff_work
HANDOFF_PYTHON ?= $(or $(PYTHON_EXE),python3)
TOP_SIGNOFF ?= build/signoff/binner_full
SLICE_SIGNOFF ?= build/signoff/bin_slice_full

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
HANDOFF_FLAT_LOGS := $(foreach corner,SS FF,$(foreach mode,func shift,timing_$(corner)_$(mode)))
HANDOFF_BUDGET_LOGS := budgets_SS budgets_FF
HANDOFF_CHECKS := signed_off.txt flat_timing.txt $(HANDOFF_FLAT_LOGS:timing_%=flat_timing_%.log) \
  port_budgets.txt $(HANDOFF_BUDGET_LOGS:budgets_%=port_budgets_%.log) sensor_ir.txt \
  $(foreach net,VDD VSS,binner_ir_$(net).log binner_ir_$(net).png bin_slice_ir_$(net).log)
HANDOFF_FILES := $(addprefix $(HANDOFF)/,$(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_SENSOR)) \
  $(addprefix $(HANDOFF_REPORTS)/,$(HANDOFF_CHECKS))

# the stages in order: the slice to GDS with its views, the top's copy of
# them, the top to GDS, then the files; each make reads the top's stamps
# afresh, since their names follow the slice views that the top holds
.PHONY: handoff handoff-signed-off handoff-routed-views handoff-files
handoff:
	$(MAKE) --no-print-directory handoff-signed-off
	$(MAKE) --no-print-directory handoff-routed-views
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=routed final-top
	$(MAKE) --no-print-directory SLICE_VIEW_SOURCE=routed handoff-files

# the reports come from the whole sign-off of both levels, which only
# make signoff runs
HANDOFF_SIGNOFF_FILES := $(SLICE_SIGNOFF)/report.json $(TOP_SIGNOFF)/report.json \
  $(foreach net,VDD VSS,$(TOP_SIGNOFF)/ir/$(net).log $(TOP_SIGNOFF)/ir/$(net).voltage.csv $(SLICE_SIGNOFF)/ir/$(net).log)
handoff-signed-off: $(HANDOFF_SIGNOFF_FILES)

$(HANDOFF_SIGNOFF_FILES):
	@echo "handoff: $@ is missing; the hand-off's reports come from the whole sign-off of both levels (make signoff)"
	@exit 1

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
	grep -h "^signed_off: .*verdict\|^flat-timing: \(PASS\|FAIL\)\|^port-budgets: \(PASS\|FAIL\)\|^sensor_ir: \(PASS\|FAIL\)" \
	  $(addprefix $(HANDOFF_REPORTS)/,signed_off.txt flat_timing.txt port_budgets.txt sensor_ir.txt)
	ls $(HANDOFF) $(HANDOFF_REPORTS)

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

# reports: first that both sign-off runs read the layouts, views and
# constraints handed off, then the project's checks on that pair
$(HANDOFF_REPORTS)/signed_off.txt: $(HANDOFF_SIGNOFF_FILES) scripts/signed_off.py \
  $(addprefix $(HANDOFF)/,binner.gds bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib) $(HANDOFF_SENSOR) \
    binner_func.sdc binner_shift.sdc bin_slice_func.sdc bin_slice_shift.sdc)
	mkdir -p $(@D)
	{ python3 scripts/signed_off.py --report $(TOP_SIGNOFF)/report.json \
	    build/binner/final/binner.gds=$(HANDOFF)/binner.gds build/binner/final/binner.def=$(TOP_FINAL)/binner.def \
	    $(foreach file,bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib),build/binner/routed/$(file)=$(HANDOFF)/$(file)) \
	    build/binner/routed/bin_slice.gds=$(SLICE_ROUTED)/bin_slice.gds \
	    $(foreach file,$(HANDOFF_SENSOR),macros/$(file)=$(HANDOFF)/$(file)) \
	    $(foreach file,binner_func.sdc binner_shift.sdc,constraints/$(file)=$(HANDOFF)/$(file)) && \
	  python3 scripts/signed_off.py --report $(SLICE_SIGNOFF)/report.json \
	    build/bin_slice/final/bin_slice.gds=$(SLICE_ROUTED)/bin_slice.gds build/bin_slice/final/bin_slice.def=$(SLICE_FINAL)/bin_slice.def \
	    $(foreach file,bin_slice_func.sdc bin_slice_shift.sdc,constraints/$(file)=$(HANDOFF)/$(file)); } > $@.part \
	  || { grep FAIL $@.part; echo "handoff: the sign-off runs are not of the layouts handed off; sign both levels off again (make signoff)"; exit 1; }
	mv $@.part $@

# a check's output and session logs, each log holding a verdict, or the
# check did not run to its end; the output goes to the work folder first,
# since make -n runs the line that calls make
# $(1) check, $(2) logs under build/checks/flat without .log, $(3) name of the copies
collect_check = for log in $(2); do \
    grep -q "^$(1): .* \(PASS\|FAIL\)$$" $(FLAT_BUILD)/$$log.log \
      || { echo "handoff: make $(1) left $(FLAT_BUILD)/$$log.log without a verdict"; tail -n 3 $(HANDOFF_WORK)/$(3).txt; exit 1; }; \
    cp $(FLAT_BUILD)/$$log.log $(HANDOFF_REPORTS)/$(3)_$${log\#*_}.log; \
  done; \
  cp $(HANDOFF_WORK)/$(3).txt $(HANDOFF_REPORTS)/$(3).txt

# a FAIL of the checks below is handed off as it stands; the open items say why
$(addprefix $(HANDOFF_REPORTS)/,flat_timing.txt $(HANDOFF_FLAT_LOGS:timing_%=flat_timing_%.log)) &: \
  $(HANDOFF_REPORTS)/signed_off.txt scripts/flat_timing.tcl scripts/flat_design.tcl
	rm -f $(HANDOFF_FLAT_LOGS:%=$(FLAT_BUILD)/%.log)
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory flat-timing > $(HANDOFF_WORK)/flat_timing.txt 2>&1 || true
	$(call collect_check,flat-timing,$(HANDOFF_FLAT_LOGS),flat_timing)

$(addprefix $(HANDOFF_REPORTS)/,port_budgets.txt $(HANDOFF_BUDGET_LOGS:budgets_%=port_budgets_%.log)) &: \
  $(HANDOFF_REPORTS)/signed_off.txt scripts/port_budgets.tcl scripts/flat_design.tcl
	rm -f $(HANDOFF_BUDGET_LOGS:%=$(FLAT_BUILD)/%.log)
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory port-budgets > $(HANDOFF_WORK)/port_budgets.txt 2>&1 || true
	$(call collect_check,port-budgets,$(HANDOFF_BUDGET_LOGS),port_budgets)

$(HANDOFF_REPORTS)/sensor_ir.txt: $(HANDOFF_REPORTS)/signed_off.txt scripts/sensor_ir.py
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory sensor-ir-top SENSOR_IR=$(TOP_SIGNOFF)/ir > $(HANDOFF_WORK)/sensor_ir.txt 2>&1 || true
	grep -q "^sensor_ir: \(PASS\|FAIL\) worst" $(HANDOFF_WORK)/sensor_ir.txt || { cat $(HANDOFF_WORK)/sensor_ir.txt; exit 1; }
	cp $(HANDOFF_WORK)/sensor_ir.txt $@

# static drop of each rail as sign-off's drop analysis left it, and a picture
# of the top's
$(HANDOFF_REPORTS)/binner_ir_%.log: $(TOP_SIGNOFF)/ir/%.log $(HANDOFF_REPORTS)/signed_off.txt
	cp $< $@

$(HANDOFF_REPORTS)/bin_slice_ir_%.log: $(SLICE_SIGNOFF)/ir/%.log $(HANDOFF_REPORTS)/signed_off.txt
	cp $< $@

TOP_DROP_LIMIT := $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' signoff/binner.limits.toml)
$(HANDOFF_REPORTS)/binner_ir_%.png: $(TOP_SIGNOFF)/ir/%.voltage.csv $(HANDOFF_REPORTS)/signed_off.txt \
  scripts/drop_map.py $(HANDOFF)/bin_slice.lef $(HANDOFF)/droop_temp_sensor.lef
	$(HANDOFF_PYTHON) scripts/drop_map.py --ir $(TOP_SIGNOFF)/ir --net $* --def $(TOP_FINAL)/binner.def \
	  --lef $(HANDOFF)/bin_slice.lef --lef $(HANDOFF)/droop_temp_sensor.lef --limit $(TOP_DROP_LIMIT) --png $@
