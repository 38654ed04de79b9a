include tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_LIBS = $(call slow_libs,$(VTS))

# the checks take the netlists as the flow last wrote them and build nothing;
# a missing netlist fails its check
require = for file in $(1); do test -s $$file || { echo "$(2): $$file is missing"; exit 1; }; done

# scan shift simulation: the chains read from the netlist, a pattern 128 bits
# longer than the longest chain shifted through all at once on the 10 ns
# shift clock, the cells modelled from their Liberty functions
# A chain that can't be traced fails the check, and the others are still
# shifted.
# $(1) folder, $(2) top, $(3) netlists with the top's first, $(4) chains,
# $(5) memory and sensor models
SCAN_MARGIN := 128
SCAN_MODELLED := fakeram_256x64 fakeregfile_128x64 droop_temp_sensor
scan_sim = rm -rf $(1) && mkdir -p $(1) && traced=0 && \
  python3 scripts/cell_models.py --out $(1)/cells.v $(addprefix --netlist ,$(3)) \
    $(addprefix --skip ,$(SCAN_MODELLED)) $(CHECK_LIBS) > $(1)/bench.log 2>&1 && \
  python3 scripts/scan_bench.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --lib ,$(CHECK_LIBS)) \
    --chains $(4) --margin $(SCAN_MARGIN) $(addprefix --source ,$(1)/cells.v $(5)) --out $(1) >> $(1)/bench.log 2>&1 \
  || traced=1; \
  grep -h "^scan_bench: .* holds\|^scan_bench: FAIL\|^cell_models: [^0-9]\|Error" $(1)/bench.log || true; \
  test -e $(1)/scan_shift_tb.sv || exit 1; \
  $(call simulate,$(1)/scan_shift.f,scan_shift_tb,$(1)/sim.log) || { tail -n 5 $(1)/sim.log; exit 1; }; \
  grep -h "^scan chain\|^chain" $(1)/sim.log || true; \
  tail -n 1 $(1)/sim.log | grep -q "^SCAN PASS" && test $$traced -eq 0

SCAN_SLICE_MODELS := macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv
SCAN_TOP_MODELS := $(SCAN_SLICE_MODELS) tb/sensor_stim_pkg.sv macros/droop_temp_sensor_model.sv
SCAN_SLICE_NETLISTS := $(SLICE_BUILD)/place/placed.v $(SLICE_FINAL)/$(SLICE).v

.PHONY: checks scan-sim-slice scan-sim-top reset-sim alarm-path-top

scan-sim-slice:
	@$(call require,$(SCAN_SLICE_NETLISTS),$@)
	@for netlist in $(SCAN_SLICE_NETLISTS); do \
	  stage=$$(basename $$(dirname $$netlist)); \
	  echo "$@: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	  ($(call scan_sim,$(CHECKS_BUILD)/scan_slice_$$stage,$(SLICE),$$netlist,2,$(SCAN_SLICE_MODELS))) \
	    || { echo "$@: FAIL on $$netlist"; exit 1; }; \
	done
	@echo "$@: PASS, both chains shift on the placed and the routed netlist"

# the top's chains are stitched after placement: its latest netlist or placed
# DEF, with each slice's routed netlist inside
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))),$(lastword $(1)))
SCAN_TOP_NETLIST = $(call newest,$(TOP_BUILD)/final/$(TOP).v $(TOP_BUILD)/place/$(TOP).def $(TOP_BUILD)/synth/$(TOP).v)

scan-sim-top:
	@$(call require,$(SCAN_TOP_NETLIST) $(SLICE_FINAL)/$(SLICE).v,$@)
	@echo "$@: $(SCAN_TOP_NETLIST) of $$(date -r $(SCAN_TOP_NETLIST) '+%F %T')"
	@($(call scan_sim,$(CHECKS_BUILD)/scan_top,$(TOP),$(SCAN_TOP_NETLIST) $(SLICE_FINAL)/$(SLICE).v,18 --clock 17=ring_clk,$(SCAN_TOP_MODELS))) \
	  || { echo "$@: FAIL, the top's 18 chains do not all shift from scan_in to scan_out on their own clocks"; exit 1; }
	@echo "$@: PASS, all 18 chains shift, chain 17 on ring_clk and the others on clk"

# four-state reset simulation: both reset runs of the bench from unknown
# registers and memories, each passing only on BENCH PASS as its last line
RESET_SIM_LIST ?= tb/bench.f
RESET_SIM_RUNS := reset_alone reset_cross
RESET_SIM_SEEDS := 1 2

reset-sim:
	@mkdir -p $(CHECKS_BUILD)/reset_sim
	@status=0; \
	for run in $(RESET_SIM_RUNS); do \
	  for seed in $(RESET_SIM_SEEDS); do \
	    log=$(CHECKS_BUILD)/reset_sim/$${run}_$$seed.log; \
	    $(call bench_run,$(RESET_SIM_LIST),$$run,$$seed,$$log) || status=1; \
	    grep -h "^ERROR" $$log | head -n 2 | cut -c1-160 || true; \
	    last=$$(tail -n 1 $$log); \
	    echo "$@: $$run seed $$seed: $$last"; \
	    test "$$last" = "BENCH PASS" || status=1; \
	  done; \
	done; \
	if test $$status -ne 0; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS, no control output unknown after either reset"

# the alarm path on the top's latest netlist or DEF
ALARM_DESIGN = $(call newest,$(TOP_BUILD)/final/$(TOP).v $(TOP_BUILD)/place/$(TOP).def $(TOP_BUILD)/synth/$(TOP).v)

alarm-path-top:
	@$(call require,$(ALARM_DESIGN) $(TOP_MACRO_LIBS),$@)
	@echo "$@: $(ALARM_DESIGN) of $$(date -r $(ALARM_DESIGN) '+%F %T')"
	@python3 scripts/alarm_path.py --design $(ALARM_DESIGN) $(addprefix --lib ,$(CHECK_LIBS) $(TOP_MACRO_LIBS))

# every check above, the SLVT shares and the slice's utilization, each with
# its own log; one line each, then the count
# The placed stamps are taken as they stand, so that the SLVT and utilization
# checks read the DEFs that exist and no level is built again under them.
CHECKS := scan-sim-slice scan-sim-top reset-sim alarm-path-top slvt-slice slvt-top utilization-slice
CHECKS_OPTIONS = THREADS=4 $(addprefix -o ,$(SLICE_PLACE) $(TOP_PLACE))

checks:
	@mkdir -p $(CHECKS_BUILD)
	@passed=0; failed=0; \
	for check in $(CHECKS); do \
	  start=$$(date +%s); \
	  if $(MAKE) --no-print-directory $(CHECKS_OPTIONS) $$check > $(CHECKS_BUILD)/$$check.log 2>&1; then \
	    result=PASS; passed=$$((passed + 1)); \
	  else \
	    result=FAIL; failed=$$((failed + 1)); \
	  fi; \
	  line=$$(grep -v -e '^\s*$$' -e '^make' -e ': PASS$$' -e ': FAIL$$' $(CHECKS_BUILD)/$$check.log | tail -n 1 | cut -c1-160); \
	  printf '%s %-18s %5d s  %s\n' $$result $$check $$(($$(date +%s) - start)) "$$line"; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
