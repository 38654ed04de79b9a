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
  $(EXTRACT_CORNERS:%=binner_%.spef) binner_func.sdc binner_shift.sdc binner_scan_chains.txt
HANDOFF_SLICE := bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib) bin_slice.v \
  $(EXTRACT_CORNERS:%=bin_slice_%.spef) bin_slice_func.sdc bin_slice_shift.sdc bin_slice_budgets.sdc \
  bin_slice_scan_chains.txt
HANDOFF_SENSOR := droop_temp_sensor.lef $(foreach corner,$(VIEW_CORNERS),$(SENSOR_LIB_$(corner))) \
  droop_temp_sensor_model.sv
HANDOFF_FLAT_LOGS := $(foreach corner,SS FF,$(foreach mode,func shift,timing_$(corner)_$(mode)))
HANDOFF_BUDGET_LOGS := budgets_SS budgets_FF budgets_SS_shift budgets_FF_shift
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
SLICE_VIEWS_HASH := $(call content_hash,flow/bin_slice/views.tcl constraints/bin_slice_func_layout.sdc,$(SLICE_DONE_HASH))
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

$(HANDOFF_WORK)/binner_views.sdc: constraints/binner_func_layout.sdc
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

# each chain's flops in shift order, as the scan shift simulation traced
# them on the routed netlists; the top's list names a slice chain as one part
$(HANDOFF)/binner_scan_chains.txt: $(CHECKS_BUILD)/scan_top_final/chains.txt
	mkdir -p $(HANDOFF) && cp $< $@

SLICE_SCAN_CHAINS ?= $(CHECKS_BUILD)/scan_slice_final/chains.txt
$(HANDOFF)/bin_slice_scan_chains.txt: $(SLICE_SCAN_CHAINS)
	mkdir -p $(HANDOFF) && cp $< $@

# sensor: its own views and bench model
$(addprefix $(HANDOFF)/,$(HANDOFF_SENSOR)): $(HANDOFF)/%: macros/%
	mkdir -p $(@D)
	cp $< $@

# reports: first that both sign-off runs read the layouts, views and
# constraints handed off, then the project's checks on that pair; the runs
# name build files from the root that they were run in, and the functional
# constraints from their own folder, which a copy of the checkout that is
# signed off from the checkout sets
SIGNED_OFF_ROOT ?=
SIGNED_OFF_FUNC_SDCS ?= constraints
signed_off_sdc = $(if $(filter %_func.sdc,$(1)),$(SIGNED_OFF_FUNC_SDCS),constraints)/$(1)
$(HANDOFF_REPORTS)/signed_off.txt: $(HANDOFF_SIGNOFF_FILES) scripts/signed_off.py \
  $(addprefix $(HANDOFF)/,binner.gds bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib) $(HANDOFF_SENSOR) \
    binner_func.sdc binner_shift.sdc bin_slice_func.sdc bin_slice_shift.sdc)
	mkdir -p $(@D)
	{ python3 scripts/signed_off.py --report $(TOP_SIGNOFF)/report.json \
	    $(SIGNED_OFF_ROOT)$(TOP_FINAL)/binner.gds=$(HANDOFF)/binner.gds $(SIGNED_OFF_ROOT)$(TOP_FINAL)/binner.def=$(TOP_FINAL)/binner.def \
	    $(foreach file,bin_slice.lef $(VIEW_CORNERS:%=bin_slice_%.lib),$(SIGNED_OFF_ROOT)build/binner/routed/$(file)=$(HANDOFF)/$(file)) \
	    $(SIGNED_OFF_ROOT)build/binner/routed/bin_slice.gds=$(SLICE_ROUTED)/bin_slice.gds \
	    $(foreach file,$(HANDOFF_SENSOR),macros/$(file)=$(HANDOFF)/$(file)) \
	    $(foreach file,binner_func.sdc binner_shift.sdc,$(call signed_off_sdc,$(file))=$(HANDOFF)/$(file)) && \
	  python3 scripts/signed_off.py --report $(SLICE_SIGNOFF)/report.json \
	    $(SIGNED_OFF_ROOT)build/bin_slice/final/bin_slice.gds=$(SLICE_ROUTED)/bin_slice.gds $(SIGNED_OFF_ROOT)build/bin_slice/final/bin_slice.def=$(SLICE_FINAL)/bin_slice.def \
	    $(foreach file,bin_slice_func.sdc bin_slice_shift.sdc,$(call signed_off_sdc,$(file))=$(HANDOFF)/$(file)); } > $@.part \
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

# a FAIL of the checks below is handed off as it stands; the open items say
# why. They run again only when a sign-off run does, after the check above
HANDOFF_RUNS := $(TOP_SIGNOFF)/report.json $(SLICE_SIGNOFF)/report.json
$(addprefix $(HANDOFF_REPORTS)/,flat_timing.txt $(HANDOFF_FLAT_LOGS:timing_%=flat_timing_%.log)) &: \
  $(HANDOFF_RUNS) scripts/flat_timing.tcl scripts/flat_design.tcl | $(HANDOFF_REPORTS)/signed_off.txt
	rm -f $(HANDOFF_FLAT_LOGS:%=$(FLAT_BUILD)/%.log)
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory flat-timing > $(HANDOFF_WORK)/flat_timing.txt 2>&1 || true
	$(call collect_check,flat-timing,$(HANDOFF_FLAT_LOGS),flat_timing)

$(addprefix $(HANDOFF_REPORTS)/,port_budgets.txt $(HANDOFF_BUDGET_LOGS:budgets_%=port_budgets_%.log)) &: \
  $(HANDOFF_RUNS) scripts/port_budgets.tcl scripts/flat_design.tcl | $(HANDOFF_REPORTS)/signed_off.txt
	rm -f $(HANDOFF_BUDGET_LOGS:%=$(FLAT_BUILD)/%.log)
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory port-budgets > $(HANDOFF_WORK)/port_budgets.txt 2>&1 || true
	$(call collect_check,port-budgets,$(HANDOFF_BUDGET_LOGS),port_budgets)

$(HANDOFF_REPORTS)/sensor_ir.txt: $(HANDOFF_RUNS) scripts/sensor_ir.py | $(HANDOFF_REPORTS)/signed_off.txt
	mkdir -p $(HANDOFF_WORK) && $(MAKE) --no-print-directory sensor-ir-top SENSOR_IR=$(TOP_SIGNOFF)/ir > $(HANDOFF_WORK)/sensor_ir.txt 2>&1 || true
	grep -q "^sensor_ir: \(PASS\|FAIL\) worst" $(HANDOFF_WORK)/sensor_ir.txt || { cat $(HANDOFF_WORK)/sensor_ir.txt; exit 1; }
	cp $(HANDOFF_WORK)/sensor_ir.txt $@

# static drop of each rail as sign-off's drop analysis left it, and a picture
# of the top's
$(HANDOFF_REPORTS)/binner_ir_%.log: $(TOP_SIGNOFF)/ir/%.log | $(HANDOFF_REPORTS)/signed_off.txt
	cp $< $@

$(HANDOFF_REPORTS)/bin_slice_ir_%.log: $(SLICE_SIGNOFF)/ir/%.log | $(HANDOFF_REPORTS)/signed_off.txt
	cp $< $@

TOP_LIMITS ?= signoff/binner.limits.toml
TOP_DROP_LIMIT = $(shell sed -n 's/^ir_drop_pct *= *\([0-9.]*\).*/\1/p' $(TOP_LIMITS))
$(HANDOFF_REPORTS)/binner_ir_%.png: $(TOP_SIGNOFF)/ir/%.voltage.csv scripts/drop_map.py \
  $(HANDOFF)/bin_slice.lef $(HANDOFF)/droop_temp_sensor.lef | $(HANDOFF_REPORTS)/signed_off.txt
	$(HANDOFF_PYTHON) scripts/drop_map.py --ir $(TOP_SIGNOFF)/ir --net $* --def $(TOP_FINAL)/binner.def \
	  --lef $(HANDOFF)/bin_slice.lef --lef $(HANDOFF)/droop_temp_sensor.lef --limit $(TOP_DROP_LIMIT) --png $@

# every hand-off view read back once by the tool that would use it: the LEFs
# and Liberty by the router, each level's netlist linked against each
# corner's Liberty with its SPEF and constraints by the timer, the top's GDS
# by KLayout and the sensor's model by Verilator; a missing or unreadable
# file, or a session without its closing line, fails
HANDOFF_CHECKED ?= $(HANDOFF)
HANDOFF_CHECK_WORK := $(HANDOFF_WORK)/check
CHECK_SDC_binner_slow := binner_func.sdc
CHECK_SDC_binner_typical := binner_shift.sdc
CHECK_SDC_bin_slice_slow := bin_slice_func.sdc
CHECK_SDC_bin_slice_typical := bin_slice_shift.sdc
CHECK_SDC_bin_slice_fast := bin_slice_budgets.sdc
CHECK_LIBS_binner = $(CELL_LIBS_$(1)) $(HANDOFF_CHECKED)/bin_slice_$(1).lib $(HANDOFF_CHECKED)/$(SENSOR_LIB_$(1))
CHECK_LIBS_bin_slice = $(SLICE_LIBS_$(1))
CHECK_INSTANCES_binner := bin_slice 8 droop_temp_sensor 1

# a session's verdict lines, and one more that fails when it ends without
# its closing line
# $(1) log
check_session = grep -h "^handoff_check: [^ ]* \(PASS\|FAIL\) " $(1) || true; \
  tail -n 1 $(1) | grep -q "^handoff_check: \(PASS\|FAIL\)" \
    || echo "handoff_check: $(notdir $(1)) FAIL ended without a verdict: $$(tail -n 1 $(1) | cut -c1-120)"

# $(1) level, $(2) corner
check_timing = LIBS='$(call CHECK_LIBS_$(1),$(2))' NETLIST=$(HANDOFF_CHECKED)/$(1).v DESIGN=$(1) CORNER_NAME=$(2) \
  OWN_LIB=$(HANDOFF_CHECKED)/$(1)_$(2).lib SPEF=$(HANDOFF_CHECKED)/$(1)_$(EXTRACT_$(2)).spef \
  SDCS='$(addprefix $(HANDOFF_CHECKED)/,$(CHECK_SDC_$(1)_$(2)))' INSTANCES='$(CHECK_INSTANCES_$(1))' \
  timeout 900 sta -no_init -no_splash -threads 1 -exit scripts/handoff_timing.tcl > $(HANDOFF_CHECK_WORK)/$(1)_$(2).log 2>&1 || true; \
  $(call check_session,$(HANDOFF_CHECK_WORK)/$(1)_$(2).log)

.PHONY: handoff-check handoff-fault
handoff-check:
	@rm -rf $(HANDOFF_CHECK_WORK) && mkdir -p $(HANDOFF_CHECK_WORK)
	@{ \
	  for file in $(HANDOFF_TOP) $(HANDOFF_SLICE) $(HANDOFF_SENSOR); do \
	    test -s $(HANDOFF_CHECKED)/$$file || echo "handoff_check: $$file FAIL missing or empty"; \
	  done; \
	  TECH_LEF=$(ASAP7)/lef/asap7_tech_1x_201209.lef CELL_LEFS='$(call cell_lefs,$(VTS))' \
	    LEFS='$(addprefix $(HANDOFF_CHECKED)/,binner.lef bin_slice.lef droop_temp_sensor.lef)' \
	    LIBS='$(addprefix $(HANDOFF_CHECKED)/,$(foreach corner,$(VIEW_CORNERS),binner_$(corner).lib bin_slice_$(corner).lib $(SENSOR_LIB_$(corner))))' \
	    NETLIST=$(HANDOFF_CHECKED)/binner.v DESIGN=binner MACROS='binner bin_slice droop_temp_sensor' \
	    INSTANCES='$(CHECK_INSTANCES_binner)' \
	    $(call pnr_script,scripts/handoff_lef.tcl,$(HANDOFF_CHECK_WORK)/views.log) || true; \
	  $(call check_session,$(HANDOFF_CHECK_WORK)/views.log); \
	  $(foreach level,binner bin_slice,$(foreach corner,$(VIEW_CORNERS),$(call check_timing,$(level),$(corner));)) \
	  $(HANDOFF_PYTHON) scripts/handoff_gds.py --gds $(HANDOFF_CHECKED)/binner.gds --top binner \
	    $(addprefix --lef $(HANDOFF_CHECKED)/,binner.lef bin_slice.lef droop_temp_sensor.lef) \
	    --instances bin_slice=8 droop_temp_sensor=1 --empty 'fake*' droop_temp_sensor > $(HANDOFF_CHECK_WORK)/gds.log 2>&1 || true; \
	  $(call check_session,$(HANDOFF_CHECK_WORK)/gds.log); \
	  verilator --lint-only --top-module droop_temp_sensor tb/sensor_stim_pkg.sv \
	    $(HANDOFF_CHECKED)/droop_temp_sensor_model.sv > $(HANDOFF_CHECK_WORK)/model.log 2>&1 \
	    && echo "handoff_check: droop_temp_sensor_model.sv PASS compiles with the bench's stimulus package" \
	    || echo "handoff_check: droop_temp_sensor_model.sv FAIL $$(grep -m 1 Error $(HANDOFF_CHECK_WORK)/model.log | cut -c1-120)"; \
	} | tee $(HANDOFF_CHECK_WORK)/verdicts.txt; \
	passed=$$(grep -c " PASS " $(HANDOFF_CHECK_WORK)/verdicts.txt || true); \
	failed=$$(grep -c " FAIL" $(HANDOFF_CHECK_WORK)/verdicts.txt || true); \
	echo "handoff-check: $$passed passed, $$failed failed"; \
	test $$failed -eq 0 -a $$passed -gt 0

# one deliberate fault in a hard-linked copy of the hand-off, for
# make handoff-check HANDOFF_CHECKED=build/handoff_fault
HANDOFF_FAULT := build/handoff_fault
handoff-fault:
	rm -rf $(HANDOFF_FAULT) && cp -al $(HANDOFF) $(HANDOFF_FAULT)
	case "$(FAULT)" in \
	  short_lib) head -c 400000 $(HANDOFF)/binner_slow.lib > $(HANDOFF_FAULT)/binner_slow.lib.part && \
	    mv $(HANDOFF_FAULT)/binner_slow.lib.part $(HANDOFF_FAULT)/binner_slow.lib;; \
	  no_slice) $(HANDOFF_PYTHON) tests/faults/handoff_gds.py --gds $(HANDOFF)/binner.gds --top binner \
	    --cell bin_slice --out $(HANDOFF_FAULT)/binner.gds;; \
	  no_spef) rm $(HANDOFF_FAULT)/bin_slice_TT.spef;; \
	  free_scan_en) rm $(HANDOFF_FAULT)/binner_func.sdc && \
	    sed 's/^set_case_analysis 0 \[get_ports scan_en\]/if {[info exists ::env(SIGNOFF_MODE)]} { & }/' \
	      $(HANDOFF)/binner_func.sdc > $(HANDOFF_FAULT)/binner_func.sdc;; \
	  *) echo "handoff-fault: FAULT is short_lib, no_slice, no_spef or free_scan_en"; exit 1;; \
	esac
