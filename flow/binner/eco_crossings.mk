# the reset crossings ECO on a routed top: on the 1.1 GHz top it follows the
# alarm hold ECO, on the 1.2 GHz grade's copy (CROSS_ON=top, with only its own
# patch, since the copy holds the alarm hold already) it takes the grade's
# routed top
CROSS := reset_crossings
CROSS_BUILD := build/eco/$(CROSS)
CROSS_STAMPS := $(CROSS_BUILD)/stamps
CROSS_SRC := $(CROSS_BUILD)/src
CROSS_ORFS := $(TOP_BUILD)/orfs/results/asap7/$(TOP)/$(CROSS)
CROSS_FINAL := $(CROSS_BUILD)/final
CROSS_PATCHES ?= eco/alarm_hold.patch eco/$(CROSS).patch
CROSS_ON ?= eco

# the routed database before fill, its synthesized netlist and its stamp
ifeq ($(CROSS_ON),eco)
CROSS_BASE_ORFS = $(ECO_ORFS)
CROSS_BASE_NETLIST = $(ECO_BUILD)/synth/$(TOP).v
CROSS_BASE_DONE = $(ECO_ROUTE)
CROSS_BASE_HASH = $(ECO_ROUTE_HASH)
CROSS_BASE_FINAL = $(ECO_FINAL)
CROSS_BASE_TARGET := eco-route
else
CROSS_BASE_ORFS = $(TOP_ORFS)
CROSS_BASE_NETLIST = $(TOP_BUILD)/synth/$(TOP).v
CROSS_BASE_DONE = $(TOP_DONE)
CROSS_BASE_HASH = $(TOP_DONE_HASH)
CROSS_BASE_FINAL = $(TOP_FINAL)
CROSS_BASE_TARGET := final-top
endif

# the patches apply to a copy, so that the checkout keeps release 1.5's RTL,
# model and testbench
CROSS_SRC_HASH := $(call content_hash,$(CROSS_PATCHES) $(shell find $(ECO_COPIED) -type f),)
CROSS_SRC_STAMP := $(call stamp,$(CROSS_STAMPS),src,$(CROSS_SRC_HASH))

$(CROSS_SRC_STAMP):
	$(call clear_stamps,$(CROSS_STAMPS),src)
	rm -rf $(CROSS_SRC) && mkdir -p $(CROSS_SRC)/tests
	cp -r rtl model tb macros $(CROSS_SRC)
	cp -r tests/unit $(CROSS_SRC)/tests
	for patch in $(CROSS_PATCHES); do \
	  patch -d $(CROSS_SRC) -p1 --no-backup-if-mismatch --quiet < $$patch; \
	done
	sed 's|^|$(CROSS_SRC)/|' $(CROSS_SRC)/tb/bench.f > $(CROSS_SRC)/bench.f
	touch $@

.PHONY: cross-src cross-synth cross-route
cross-src: $(CROSS_SRC_STAMP)

CROSS_RTL = $(addprefix $(CROSS_SRC)/,$(TOP_RTL))
CROSS_SYNTH_HASH = $(call content_hash,$(CROSS_RTL),$(TOP_SYNTH_HASH))
CROSS_SYNTH = $(call stamp,$(CROSS_STAMPS),synth,$(CROSS_SYNTH_HASH))

cross-synth: cross-src
	$(MAKE) --no-print-directory $(CROSS_SYNTH)

$(CROSS_STAMPS)/synth.%: | $(TOP_SYNTH)
	$(call clear_stamps,$(CROSS_STAMPS),synth)
	$(call synthesize,$(TOP),$(CROSS_RTL),$(TOP_SDC),$(CROSS_BUILD)/synth,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	$(call synthesis_summary,$(CROSS_BUILD)/synth)
	touch $@

# the registers whose next state the patch changes, found by comparing their
# fan-in cones in the two synthesized netlists, within the two crossings
CROSS_SCOPE := u_cfg_cross u_stat_cross
CROSS_ISOLATE_DISTANCE := 10
CROSS_ISOLATE_BUFFER := BUFx2_ASAP7_75t_R
CROSS_FANOUT_LIMIT := 12
CROSS_FANOUT_BUFFER := BUFx12f_ASAP7_75t_R
CROSS_HOLD_CELL := HB1xp67_ASAP7_75t_R
CROSS_HOLD_FLOOR := 12
CROSS_MAX_HOLD_BUFFERS := 24
CROSS_ROUTE_HASH = $(call content_hash,flow/binner/eco_crossings.tcl scripts/changed_registers.py,$(CROSS_SYNTH_HASH) \
  $(CROSS_BASE_HASH) $(CROSS_SCOPE) $(CROSS_ISOLATE_DISTANCE) $(CROSS_ISOLATE_BUFFER) $(CROSS_FANOUT_LIMIT) $(CROSS_FANOUT_BUFFER) $(CROSS_HOLD_CELL) $(CROSS_HOLD_FLOOR) $(CROSS_MAX_HOLD_BUFFERS))
CROSS_ROUTE = $(call stamp,$(CROSS_STAMPS),route,$(CROSS_ROUTE_HASH))

cross-route: cross-synth $(CROSS_BASE_TARGET)
	$(MAKE) --no-print-directory $(CROSS_ROUTE)

$(CROSS_STAMPS)/route.%:
	$(call clear_stamps,$(CROSS_STAMPS),route)
	rm -rf $(CROSS_ORFS) $(CROSS_FINAL) && mkdir -p $(CROSS_ORFS) $(CROSS_FINAL)
	python3 scripts/changed_registers.py --before $(CROSS_BASE_NETLIST) --after $(CROSS_BUILD)/synth/$(TOP).v \
	  $(addprefix --scope ,$(CROSS_SCOPE)) --out $(CROSS_BUILD)/changed_registers.txt
	cp $(TOP_ORFS)/5_1_grt.sdc $(CROSS_ORFS)
	ODB=$(CROSS_BASE_ORFS)/5_2_route.odb SYNTH_NETLIST=$(CROSS_BUILD)/synth/$(TOP).v SDC=$(TOP_SDC) \
	  FAST_LIBS='$(TOP_LIBS_fast)' CHANGED_REGISTERS=$(CROSS_BUILD)/changed_registers.txt \
	  PLATFORM_DIR=$(ASAP7) RC_TCL=flow/common/wire_rc.tcl \
	  FANOUT_LIMIT=$(CROSS_FANOUT_LIMIT) FANOUT_BUFFER=$(CROSS_FANOUT_BUFFER) \
  ISOLATE_DISTANCE=$(CROSS_ISOLATE_DISTANCE) ISOLATE_BUFFER=$(CROSS_ISOLATE_BUFFER) \
  HOLD_CELL=$(CROSS_HOLD_CELL) HOLD_FLOOR=$(CROSS_HOLD_FLOOR) MAX_HOLD_BUFFERS=$(CROSS_MAX_HOLD_BUFFERS) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 THREADS=$(THREADS) \
	  OUT=$(CROSS_BUILD)/route OUT_ODB=$(CROSS_ORFS)/5_2_route.odb \
	  $(call pnr_script,flow/binner/eco_crossings.tcl,$(CROSS_BUILD)/eco.log) \
	  || { grep -E '^eco: FAIL' $(CROSS_BUILD)/eco.log; tail -n 5 $(CROSS_BUILD)/eco.log; exit 1; }
	grep -E '^eco: (added [0-9]|removed|scan|hold buffers|[0-9]+ cells)' $(CROSS_BUILD)/eco.log | tail -n 12
	$(call top_layout,FLOW_VARIANT=$(CROSS) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	cp $(CROSS_ORFS)/6_final.def $(CROSS_FINAL)/$(TOP).def
	cp $(CROSS_ORFS)/6_final.v $(CROSS_FINAL)/$(TOP).v
	cp $(CROSS_ORFS)/6_final.gds $(CROSS_FINAL)/$(TOP).gds
	cp $(CROSS_ORFS)/6_final.spef $(CROSS_FINAL)/$(TOP).spef
	$(call top_timing,../$(CROSS)/6_final,extracted,../eco/$(CROSS)/final)
	touch $@

# the patched bench on the patched RTL, every run as sign-off runs them
CROSS_BENCH_BUILD := $(CROSS_BUILD)/bench
CROSS_RUNS := reset_overlap reset_ring_held status_in_reset alarm_before_reset
CROSS_BENCH_RUNS = $(BENCH_RUNS) $(ECO_ALARM_RUNS) $(CROSS_RUNS)

.PHONY: cross-sim cross-tests-observed
cross-sim: cross-src
	$(MAKE) --no-print-directory eco-bench-runs ECO_RUNS='$(CROSS_BENCH_RUNS)' ECO_LIST=$(CROSS_SRC)/bench.f \
	  ECO_BENCH_BUILD=$(CROSS_BENCH_BUILD)

# the new runs on the RTL before the patch must each fail, which shows that
# they observe the faults that the patch mends
CROSS_BEFORE_BUILD := $(CROSS_BUILD)/before_bench
CROSS_BEFORE_RTL ?= $(ECO_SRC)/rtl
cross-tests-observed: cross-src $(if $(filter eco,$(CROSS_ON)),eco-src)
	mkdir -p $(CROSS_BEFORE_BUILD)
	sed -e 's|^$(CROSS_SRC)/rtl/|$(CROSS_BEFORE_RTL)/|' $(CROSS_SRC)/bench.f > $(CROSS_BEFORE_BUILD)/bench.f
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module binner_tb -f $(CROSS_BEFORE_BUILD)/bench.f --Mdir $(CROSS_BEFORE_BUILD)/obj -o ../vbench \
	  > $(CROSS_BEFORE_BUILD)/build.log 2>&1 || { tail -n 5 $(CROSS_BEFORE_BUILD)/build.log; exit 1; }
	@passed=0; \
	for run in $(CROSS_RUNS); do \
	  $(CROSS_BEFORE_BUILD)/vbench +test=$$run +seed=$(BENCH_SEED) > $(CROSS_BEFORE_BUILD)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(CROSS_BEFORE_BUILD)/$$run.log | tail -n 1); \
	  echo "$$run on the RTL before the patch: $${verdict:-no verdict} $$(grep -m 1 '^ERROR' $(CROSS_BEFORE_BUILD)/$$run.log | cut -c1-140)"; \
	  [ "$$verdict" = "BENCH FAIL" ] && passed=$$((passed + 1)); \
	done; \
	test $$passed -eq $(words $(CROSS_RUNS)) || { echo "$@: FAIL, a new run passes on the RTL before the patch"; exit 1; }; \
	echo "$@: PASS, each of the $(words $(CROSS_RUNS)) new runs fails on the RTL before the patch"

# the alarm path on the ECO's netlist, or on the fault's copy of it
CROSS_ALARM_FAULT := $(CROSS_BUILD)/alarm_fault/$(TOP).v

.PHONY: cross-alarm-path cross-alarm-path-fault
cross-alarm-path:
	@$(MAKE) --no-print-directory alarm-path-top ALARM_HOLD_REGISTERS='u_sensor_if.alarm_hold*' \
	  ALARM_DESIGN=$(firstword $(wildcard $(CROSS_ALARM_FAULT)) $(CROSS_FINAL)/$(TOP).v)

cross-alarm-path-fault:
	mkdir -p $(dir $(CROSS_ALARM_FAULT))
	python3 tests/faults/alarm_path.py --netlist $(CROSS_FINAL)/$(TOP).v --out $(CROSS_ALARM_FAULT)

# whole sign-off of the ECO's top, and the project's checks on it
CROSS_CONFIG ?= signoff/binner_$(CROSS).toml
CROSS_SIGNOFF := build/signoff/binner_$(CROSS)_full
CROSS_CHECKS_BUILD := $(CROSS_BUILD)/checks
CROSS_CENSUS_HOLD ?= 437
CROSS_SCAN_PLAN ?= tests/cases/scan_chains_top_$(CROSS).txt
CROSS_RESET_RUNS := reset_alone reset_cross reset_ring_held
CROSS_NAME ?= $(CROSS)
cross_settings = TOP_FINAL=$(CROSS_FINAL) TOP_SIGNOFF=$(CROSS_SIGNOFF) CHECKS_BUILD=$(CROSS_CHECKS_BUILD) \
  SCAN_TOP_NETLISTS=$(CROSS_FINAL)/$(TOP).v SCAN_TOP_PLAN=$(CROSS_SCAN_PLAN) \
  ALARM_DESIGN=$(CROSS_FINAL)/$(TOP).v ALARM_HOLD_REGISTERS='u_sensor_if.alarm_hold*' \
  CELL_CENSUS_HOLD=$(CROSS_CENSUS_HOLD) RESET_SIM_LIST=$(CROSS_SRC)/bench.f RESET_SIM_RUNS='$(CROSS_RESET_RUNS)' \
  SENSOR_BENCH_LOG=$(CROSS_BENCH_BUILD)/sensor.log SENSOR_IR=$(CROSS_SIGNOFF)/ir \
  SENSOR_PICTURE=runs/pictures/sensor_halo_$(CROSS_NAME).png SENSOR_EXCERPT=runs/excerpts/sensor_record_$(CROSS_NAME).txt

.PHONY: signoff-cross cross-checks
signoff-cross: cross-route cross-sim
	$(call signoff,$(CROSS_CONFIG),--out $(CROSS_SIGNOFF) -D slice_views=$(SLICE_VIEWS))

CROSS_CHECKS := scan-sim-top reset-sim alarm-path-top cell-census-top north-buses-top flat-timing port-budgets sensor-record
cross-checks: cross-sim
	@mkdir -p $(CROSS_CHECKS_BUILD)
	@passed=0; failed=0; \
	for check in $(CROSS_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=4 $(cross_settings) $$check > $(CROSS_CHECKS_BUILD)/$$check.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  line=$$(grep -v -e '^\s*$$' -e '^make' -e ': PASS$$' -e ': FAIL$$' $(CROSS_CHECKS_BUILD)/$$check.log | tail -n 1 | cut -c1-160); \
	  printf '%s %-18s %5d s  %s\n' $$result $$check $$(($$(date +%s) - start)) "$$line"; \
	done; \
	echo "cross-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# the ECO's hand-off: its top with the slice views of its base, from the
# ECO's database and sign-off run, read back as the others are
CROSS_HANDOFF := build/handoff_$(CROSS)
cross_handoff_settings = $(cross_settings) HANDOFF=$(CROSS_HANDOFF) HANDOFF_WORK=$(CROSS_HANDOFF)_work \
  TOP_ORFS=$(CROSS_ORFS) TOP_DONE=$(CROSS_ROUTE) SLICE_VIEW_SOURCE=routed \
  SLICE_SCAN_CHAINS=$(CHECKS_BUILD)/scan_slice_final/chains.txt

.PHONY: handoff-cross handoff-check-cross
handoff-cross: cross-route
	$(MAKE) --no-print-directory $(cross_handoff_settings) handoff-signed-off
	$(MAKE) --no-print-directory $(cross_handoff_settings) handoff-files

handoff-check-cross:
	$(MAKE) --no-print-directory $(cross_handoff_settings) handoff-check

# the new runs on the patched copy in the four-state simulator, quick enough
# for CI
CROSS_SIM_BUILD := $(CROSS_BUILD)/sim

.PHONY: cross-reset-runs
cross-reset-runs: cross-src
	@mkdir -p $(CROSS_SIM_BUILD)
	@status=0; \
	for run in $(CROSS_RUNS); do \
	  log=$(CROSS_SIM_BUILD)/$$run.log; \
	  $(call bench_run,$(CROSS_SRC)/bench.f,$$run,$(BENCH_SEED),$$log) || status=1; \
	  grep -h "^ERROR" $$log | head -n 2 | cut -c1-160 || true; \
	  last=$$(tail -n 1 $$log); \
	  echo "$@: $$run: $$last"; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; \
	test $$status -eq 0

# the ECO's area before and after, the removed cells marked in the first and
# the added ones in the second; cells are told apart by the two DEFs'
# component names, fill left out
CROSS_PICTURE_AREA := 172 100 232 130
CROSS_PICTURE := runs/pictures/eco_$(CROSS_NAME)

.PHONY: picture-cross
picture-cross: cross-route
	mkdir -p $(CROSS_BUILD)/picture $(dir $(CROSS_PICTURE))
	$(call eco_components,$(CROSS_BASE_FINAL)/$(TOP).def) > $(CROSS_BUILD)/picture/before.txt
	$(call eco_components,$(CROSS_FINAL)/$(TOP).def) > $(CROSS_BUILD)/picture/after.txt
	comm -23 $(CROSS_BUILD)/picture/before.txt $(CROSS_BUILD)/picture/after.txt | tr -d '\\' > $(CROSS_BUILD)/picture/marked_before.txt
	comm -13 $(CROSS_BUILD)/picture/before.txt $(CROSS_BUILD)/picture/after.txt | tr -d '\\' > $(CROSS_BUILD)/picture/marked_after.txt
	wc -l $(CROSS_BUILD)/picture/marked_before.txt $(CROSS_BUILD)/picture/marked_after.txt
	for side in before after; do \
	  def=$$(test $$side = before && echo $(CROSS_BASE_FINAL)/$(TOP).def || echo $(CROSS_FINAL)/$(TOP).def); \
	  title=$$(test $$side = before && echo "before: the cells that the ECO removes" || echo "after: the ECO's cells"); \
	  $(HANDOFF_PYTHON) scripts/eco_picture.py --def $$def $(addprefix --lef ,$(NORTH_BUSES_LEFS)) --area $(CROSS_PICTURE_AREA) \
	    --marked $(CROSS_BUILD)/picture/marked_$$side.txt --title "$$title" --png $(CROSS_PICTURE)_$$side.png; \
	done
