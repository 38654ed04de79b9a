# the alarm hold ECO on release 1.5's routed top
ECO := alarm_hold
ECO_BUILD := build/eco/$(ECO)
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SRC := $(ECO_BUILD)/src
ECO_PATCH := eco/$(ECO).patch
ECO_ORFS := $(TOP_BUILD)/orfs/results/asap7/$(TOP)/$(ECO)
ECO_FINAL := $(ECO_BUILD)/final

# the patch applies to a copy, so that the checkout keeps release 1.5's RTL,
# model and testbench
ECO_COPIED := rtl model tb macros tests/unit
ECO_SRC_HASH := $(call content_hash,$(ECO_PATCH) $(shell find $(ECO_COPIED) -type f),)
ECO_SRC_STAMP := $(call stamp,$(ECO_STAMPS),src,$(ECO_SRC_HASH))

$(ECO_SRC_STAMP):
	$(call clear_stamps,$(ECO_STAMPS),src)
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)/tests
	cp -r rtl model tb macros $(ECO_SRC)
	cp -r tests/unit $(ECO_SRC)/tests
	patch -d $(ECO_SRC) -p1 --no-backup-if-mismatch --quiet < $(ECO_PATCH)
	sed 's|^|$(ECO_SRC)/|' $(ECO_SRC)/tb/bench.f > $(ECO_SRC)/bench.f
	touch $@

.PHONY: eco-src eco-synth eco-route eco-final
eco-src: $(ECO_SRC_STAMP)

# synthesis of the patched top, as the top's own; its stamp names the
# patched RTL's content, which exists only once the copy is made
ECO_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH_HASH = $(call content_hash,$(ECO_RTL),$(TOP_SYNTH_HASH))
ECO_SYNTH = $(call stamp,$(ECO_STAMPS),synth,$(ECO_SYNTH_HASH))

eco-synth: eco-src
	$(MAKE) --no-print-directory $(ECO_SYNTH)

$(ECO_STAMPS)/synth.%: | $(TOP_SYNTH)
	$(call clear_stamps,$(ECO_STAMPS),synth)
	$(call synthesize,$(TOP),$(ECO_RTL),$(TOP_SDC),$(ECO_BUILD)/synth,$(TOP_MACRO_LEFS),$(TOP_MACRO_LIBS))
	$(call synthesis_summary,$(ECO_BUILD)/synth)
	touch $@

# the ECO on the routed top: release 1.5's database before fill, the new
# logic from the patched synthesis, then the flow's own fill, final report
# and GDS under a flow variant of its own
ECO_CHANGED_REGISTERS := u_sensor_if.sens_alarm$$_SDFF_PP0_
ECO_HOLD_CELL := HB1xp67_ASAP7_75t_R
ECO_HOLD_FLOOR := 12
ECO_MAX_HOLD_BUFFERS := 10
ECO_ROUTE_HASH = $(call content_hash,flow/binner/eco_alarm_hold.tcl,$(ECO_SYNTH_HASH) $(TOP_DONE_HASH) \
  $(ECO_CHANGED_REGISTERS) $(ECO_HOLD_CELL) $(ECO_HOLD_FLOOR) $(ECO_MAX_HOLD_BUFFERS))
ECO_ROUTE = $(call stamp,$(ECO_STAMPS),route,$(ECO_ROUTE_HASH))

eco-route: eco-synth
	$(MAKE) --no-print-directory $(ECO_ROUTE)

$(ECO_STAMPS)/route.%: | $(TOP_DONE)
	$(call clear_stamps,$(ECO_STAMPS),route)
	rm -rf $(ECO_ORFS) $(ECO_FINAL) && mkdir -p $(ECO_ORFS) $(ECO_FINAL)
	cp $(TOP_ORFS)/5_1_grt.sdc $(ECO_ORFS)
	ODB=$(TOP_ORFS)/5_2_route.odb SYNTH_NETLIST=$(ECO_BUILD)/synth/$(TOP).v SDC=$(TOP_SDC) \
	  FAST_LIBS='$(TOP_LIBS_fast)' \
	  PLATFORM_DIR=$(ASAP7) RC_TCL=flow/common/wire_rc.tcl CHANGED_REGISTERS='$(ECO_CHANGED_REGISTERS)' \
	  HOLD_CELL=$(ECO_HOLD_CELL) HOLD_FLOOR=$(ECO_HOLD_FLOOR) MAX_HOLD_BUFFERS=$(ECO_MAX_HOLD_BUFFERS) \
	  MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 MIN_CLK_ROUTING_LAYER=M4 THREADS=$(THREADS) \
	  OUT=$(ECO_BUILD)/route OUT_ODB=$(ECO_ORFS)/5_2_route.odb \
	  $(call pnr_script,flow/binner/eco_alarm_hold.tcl,$(ECO_BUILD)/eco.log) \
	  || { grep -E '^eco: FAIL' $(ECO_BUILD)/eco.log; tail -n 5 $(ECO_BUILD)/eco.log; exit 1; }
	grep -E '^eco: (added|removed|scan|hold buffers|[0-9]+ cells)' $(ECO_BUILD)/eco.log
	$(call top_layout,FLOW_VARIANT=$(ECO) do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds)
	cp $(ECO_ORFS)/6_final.def $(ECO_FINAL)/$(TOP).def
	cp $(ECO_ORFS)/6_final.v $(ECO_FINAL)/$(TOP).v
	cp $(ECO_ORFS)/6_final.gds $(ECO_FINAL)/$(TOP).gds
	cp $(ECO_ORFS)/6_final.spef $(ECO_FINAL)/$(TOP).spef
	$(call top_timing,../$(ECO)/6_final,extracted,../eco/$(ECO)/final)
	touch $@

eco-final: eco-route

# the patched bench on the patched RTL, every run as sign-off runs them
ECO_BENCH_BUILD := $(ECO_BUILD)/bench
ECO_ALARM_RUNS := alarm_hold
ECO_BENCH_RUNS = $(BENCH_RUNS) $(ECO_ALARM_RUNS)

.PHONY: eco-sim eco-alarm-sim eco-bench-release
eco-sim: eco-src
	$(MAKE) --no-print-directory eco-bench-runs ECO_RUNS='$(ECO_BENCH_RUNS)'

eco-alarm-sim: eco-src
	$(MAKE) --no-print-directory eco-bench-runs ECO_RUNS='$(ECO_ALARM_RUNS) sensor'

# release 1.5's bench on the patched RTL must fail at the first held cycle,
# which shows that the bench observes the change
eco-bench-release: eco-src
	rm -rf $(ECO_BUILD)/release_bench && mkdir -p $(ECO_BUILD)/release_bench
	sed -e 's|^rtl/|$(ECO_SRC)/rtl/|' tb/bench.f > $(ECO_BUILD)/release_bench/bench.f
	$(MAKE) --no-print-directory eco-bench-runs ECO_RUNS=sensor ECO_LIST=$(ECO_BUILD)/release_bench/bench.f \
	  ECO_BENCH_BUILD=$(ECO_BUILD)/release_bench

ECO_LIST ?= $(ECO_SRC)/bench.f
.PHONY: eco-bench-runs
eco-bench-runs:
	mkdir -p $(ECO_BENCH_BUILD)
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $(THREADS) \
	  --top-module binner_tb -f $(ECO_LIST) --Mdir $(ECO_BENCH_BUILD)/obj -o ../vbench \
	  > $(ECO_BENCH_BUILD)/build.log 2>&1 || { tail -n 5 $(ECO_BENCH_BUILD)/build.log; exit 1; }
	failed=0; \
	for run in $(ECO_RUNS); do \
	  $(ECO_BENCH_BUILD)/vbench +test=$$run +seed=$(BENCH_SEED) > $(ECO_BENCH_BUILD)/$$run.log 2>&1 || true; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(ECO_BENCH_BUILD)/$$run.log | tail -n 1); \
	  echo "$$run: $${verdict:-no verdict} $$(grep -m 1 '^ERROR' $(ECO_BENCH_BUILD)/$$run.log | cut -c1-120)"; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

# whole sign-off of the ECO's top, and the project's checks on it
ECO_SIGNOFF := build/signoff/binner_alarm_hold_full
ECO_CHECKS_BUILD := $(ECO_BUILD)/checks
ECO_CENSUS_HOLD := 422
eco_settings = TOP_FINAL=$(ECO_FINAL) TOP_SIGNOFF=$(ECO_SIGNOFF) CHECKS_BUILD=$(ECO_CHECKS_BUILD) \
  SCAN_TOP_NETLISTS=$(ECO_FINAL)/$(TOP).v SCAN_TOP_PLAN=tests/cases/scan_chains_top_alarm_hold.txt \
  ALARM_DESIGN=$(ECO_FINAL)/$(TOP).v ALARM_HOLD_REGISTERS='u_sensor_if.alarm_hold*' \
  CELL_CENSUS_HOLD=$(ECO_CENSUS_HOLD) RESET_SIM_LIST=$(ECO_SRC)/bench.f \
  SENSOR_BENCH_LOG=$(ECO_BENCH_BUILD)/sensor.log SENSOR_IR=$(ECO_SIGNOFF)/ir \
  SENSOR_PICTURE=runs/pictures/sensor_halo_alarm_hold.png SENSOR_EXCERPT=runs/excerpts/sensor_record_alarm_hold.txt

.PHONY: signoff-eco eco-checks
signoff-eco: eco-route eco-sim
	$(call signoff,signoff/binner_alarm_hold.toml,--out $(ECO_SIGNOFF) -D slice_views=$(SLICE_VIEWS))

ECO_CHECKS := scan-sim-top reset-sim alarm-path-top cell-census-top north-buses-top flat-timing port-budgets sensor-record
eco-checks: eco-sim
	@mkdir -p $(ECO_CHECKS_BUILD)
	@passed=0; failed=0; \
	for check in $(ECO_CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory THREADS=4 $(eco_settings) $$check > $(ECO_CHECKS_BUILD)/$$check.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  line=$$(grep -v -e '^\s*$$' -e '^make' -e ': PASS$$' -e ': FAIL$$' $(ECO_CHECKS_BUILD)/$$check.log | tail -n 1 | cut -c1-160); \
	  printf '%s %-18s %5d s  %s\n' $$result $$check $$(($$(date +%s) - start)) "$$line"; \
	done; \
	echo "eco-checks: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

# release 1.6's hand-off: the ECO's top with release 1.5's slice views, from
# the ECO's database and sign-off run, read back as release 1.5's is
ECO_HANDOFF := build/handoff_$(ECO)
eco_handoff_settings = $(eco_settings) HANDOFF=$(ECO_HANDOFF) HANDOFF_WORK=$(ECO_HANDOFF)_work \
  TOP_ORFS=$(ECO_ORFS) TOP_DONE=$(ECO_ROUTE) SLICE_VIEW_SOURCE=routed \
  SLICE_SCAN_CHAINS=$(CHECKS_BUILD)/scan_slice_final/chains.txt

.PHONY: handoff-eco handoff-check-eco
handoff-eco: eco-route
	$(MAKE) --no-print-directory $(eco_handoff_settings) handoff-signed-off
	$(MAKE) --no-print-directory $(eco_handoff_settings) handoff-files

handoff-check-eco:
	$(MAKE) --no-print-directory $(eco_handoff_settings) handoff-check

# the alarm runs of the patched bench in the four-state simulator, quick
# enough for CI, and release 1.5's bench on the patched RTL, which must fail
# at the first held cycle of sens_alarm
ECO_SIM_BUILD := $(ECO_BUILD)/sim
ECO_RELEASE_LIST := $(ECO_SIM_BUILD)/release_bench.f
ECO_RELEASE_RTL ?= $(ECO_SRC)/rtl

.PHONY: eco-alarm-runs eco-bench-observed
eco-alarm-runs: eco-src
	@mkdir -p $(ECO_SIM_BUILD)
	@status=0; \
	for run in $(ECO_ALARM_RUNS) sensor; do \
	  log=$(ECO_SIM_BUILD)/$$run.log; \
	  $(call bench_run,$(ECO_SRC)/bench.f,$$run,$(BENCH_SEED),$$log) || status=1; \
	  grep -h "^ERROR" $$log | head -n 2 | cut -c1-160 || true; \
	  last=$$(tail -n 1 $$log); \
	  echo "$@: $$run: $$last"; \
	  test "$$last" = "BENCH PASS" || status=1; \
	done; \
	test $$status -eq 0

eco-bench-observed: eco-src
	@mkdir -p $(ECO_SIM_BUILD)
	@sed -e 's|^rtl/|$(ECO_RELEASE_RTL)/|' tb/bench.f > $(ECO_RELEASE_LIST)
	@log=$(ECO_SIM_BUILD)/release_bench_sensor.log; \
	$(call bench_run,$(ECO_RELEASE_LIST),sensor,$(BENCH_SEED),$$log) || true; \
	first=$$(grep -m 1 "^ERROR" $$log | cut -c1-160 || true); \
	echo "$@: release 1.5's bench, run sensor, on the patched RTL: $$(tail -n 1 $$log)"; \
	echo "$@: $$first"; \
	tail -n 1 $$log | grep -q "^BENCH FAIL" && echo "$$first" | grep -q "sens outputs" \
	  || { echo "$@: FAIL, release 1.5's bench does not see the hold"; exit 1; }
	@echo "$@: PASS, release 1.5's bench fails on the held sens_alarm"

# the ECO's area before and after, the changed register and the removed gate
# marked in the first, the added cells in the second; cells are told apart by
# the two DEFs' component names, fill left out
ECO_PICTURE_AREA := 190 100 215 112
eco_components = awk '/^COMPONENTS/ {on = 1; next} /^END COMPONENTS/ {on = 0} on && $$1 == "-" && $$2 !~ /^FILLER_/ {print $$2}' $(1) | sort

.PHONY: picture-eco
picture-eco: eco-route
	mkdir -p $(ECO_BUILD)/picture runs/pictures
	$(call eco_components,$(TOP_FINAL)/$(TOP).def) > $(ECO_BUILD)/picture/before.txt
	$(call eco_components,$(ECO_FINAL)/$(TOP).def) > $(ECO_BUILD)/picture/after.txt
	{ echo 'u_sensor_if.sens_alarm$$_SDFF_PP0_'; comm -23 $(ECO_BUILD)/picture/before.txt $(ECO_BUILD)/picture/after.txt; } \
	  | tr -d '\\' > $(ECO_BUILD)/picture/marked_before.txt
	comm -13 $(ECO_BUILD)/picture/before.txt $(ECO_BUILD)/picture/after.txt | tr -d '\\' > $(ECO_BUILD)/picture/marked_after.txt
	wc -l $(ECO_BUILD)/picture/marked_before.txt $(ECO_BUILD)/picture/marked_after.txt
	for side in before after; do \
	  def=$$(test $$side = before && echo $(TOP_FINAL)/$(TOP).def || echo $(ECO_FINAL)/$(TOP).def); \
	  title=$$(test $$side = before && echo "release 1.5: sens_alarm and its removed gate" || echo "release 1.6: the alarm hold's cells"); \
	  $(HANDOFF_PYTHON) scripts/eco_picture.py --def $$def $(addprefix --lef ,$(NORTH_BUSES_LEFS)) --area $(ECO_PICTURE_AREA) \
	    --marked $(ECO_BUILD)/picture/marked_$$side.txt --title "$$title" --png runs/pictures/eco_alarm_hold_$$side.png; \
	done

# the alarm path on the ECO's netlist, or on the fault's copy of it once
# make eco-alarm-path-fault has planted one: sens_alarm's register reading
# the count in place of alarm_near, which leaves no path through exactly two
# flip-flops
ECO_ALARM_FAULT := $(ECO_BUILD)/alarm_fault/$(TOP).v

.PHONY: eco-alarm-path eco-alarm-path-fault
eco-alarm-path:
	@$(MAKE) --no-print-directory alarm-path-top ALARM_HOLD_REGISTERS='u_sensor_if.alarm_hold*' \
	  ALARM_DESIGN=$(firstword $(wildcard $(ECO_ALARM_FAULT)) $(ECO_FINAL)/$(TOP).v)

eco-alarm-path-fault:
	mkdir -p $(dir $(ECO_ALARM_FAULT))
	python3 tests/faults/alarm_path.py --netlist $(ECO_FINAL)/$(TOP).v --out $(ECO_ALARM_FAULT)
