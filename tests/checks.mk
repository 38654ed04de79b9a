include tools/checks.mk

CHECKS_BUILD := build/checks
CHECK_LIBS = $(call slow_libs,$(VTS))

# the checks take the netlists as the flow last wrote them and build nothing;
# a missing netlist fails its check
require = for file in $(1); do test -s $$file || { echo "$(2): $$file is missing"; exit 1; }; done

# scan shift simulation: the chains read from the netlist, a pattern 128 bits
# longer than the longest chain shifted through all at once on the 10 ns
# shift clock, the cells modelled from their Liberty functions
# A chain that can't be traced or is off its plan fails the check, and the
# others are still shifted.
# $(1) folder, $(2) top, $(3) netlists with the top's first, $(4) chains and
# their clocks or plan, $(5) memory and sensor models
SCAN_MARGIN := 128
SCAN_MODELLED := fakeram_256x64 fakeregfile_128x64 droop_temp_sensor
scan_sim = rm -rf $(1) && mkdir -p $(1) && traced=0 && \
  python3 scripts/cell_models.py --out $(1)/cells.v $(addprefix --netlist ,$(3)) \
    $(addprefix --skip ,$(SCAN_MODELLED)) $(CHECK_LIBS) > $(1)/bench.log 2>&1 && \
  python3 scripts/scan_bench.py --top $(2) $(addprefix --netlist ,$(3)) $(addprefix --lib ,$(CHECK_LIBS)) \
    --chains $(4) --margin $(SCAN_MARGIN) $(addprefix --source ,$(1)/cells.v $(5)) --out $(1) >> $(1)/bench.log 2>&1 \
  || traced=1; \
  grep -h "^scan_bench: .* holds\|^scan_bench: .* matches the plan\|^scan_bench: FAIL\|^cell_models: [^0-9]\|Error" \
    $(1)/bench.log || true; \
  test -e $(1)/scan_shift_tb.sv || exit 1; \
  $(call simulate,$(1)/scan_shift.f,scan_shift_tb,$(1)/sim.log) || { tail -n 5 $(1)/sim.log; exit 1; }; \
  grep -h "^scan chain\|^chain" $(1)/sim.log || true; \
  tail -n 1 $(1)/sim.log | grep -q "^SCAN PASS" && test $$traced -eq 0

SCAN_SLICE_MODELS := macros/fakeram_256x64.sv macros/fakeregfile_128x64.sv
SCAN_TOP_MODELS := $(SCAN_SLICE_MODELS) tb/sensor_stim_pkg.sv macros/droop_temp_sensor_model.sv
SCAN_SLICE_NETLISTS := $(SLICE_BUILD)/place/placed.v $(SLICE_FINAL)/$(SLICE).v

.PHONY: checks scan-sim-slice scan-sim-top scan-fault-netlist scan-fault-top reset-sim alarm-path-top flat-timing port-budgets

scan-sim-slice:
	@$(call require,$(SCAN_SLICE_NETLISTS),$@)
	@for netlist in $(SCAN_SLICE_NETLISTS); do \
	  stage=$$(basename $$(dirname $$netlist)); \
	  echo "$@: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	  ($(call scan_sim,$(CHECKS_BUILD)/scan_slice_$$stage,$(SLICE),$$netlist,2,$(SCAN_SLICE_MODELS))) \
	    || { echo "$@: FAIL on $$netlist"; exit 1; }; \
	done
	@echo "$@: PASS, both chains shift on the placed and the routed netlist"

# the top's chains take their last form after the tree: its placed DEF from
# then and its routed netlist, with each slice's routed netlist inside, each
# chain held against the planned chain table
SCAN_TOP_NETLISTS := $(TOP_BUILD)/cts/$(TOP).def $(TOP_BUILD)/final/$(TOP).v
SCAN_TOP_NETLIST = $(lastword $(SCAN_TOP_NETLISTS))
SCAN_TOP_PLAN := tests/cases/scan_chains_top.txt
SCAN_TOP_CHAINS = 18 --expect $(SCAN_TOP_PLAN)

# planted scan faults, each in a copy of the top's netlist:
# make scan-fault-top SCAN_FAULT=broken_link or wrong_length
# With SCAN_FAULT set, scan-sim-top reads the fault's copy if there is one
# and the top's own netlist if not, since sign-off runs the fault's command on
# a clean tree first, where it must pass.
SCAN_FAULTS := broken_link wrong_length
SCAN_FAULT_SAYS_broken_link := reaches no further scan input
SCAN_FAULT_SAYS_wrong_length := is off the plan in its length
SCAN_FAULT_BUILD = $(CHECKS_BUILD)/scan_fault_$(SCAN_FAULT)
SCAN_FAULT_NETLIST = $(SCAN_FAULT_BUILD)/$(TOP).v
SCAN_TOP_CHECKED = $(or $(if $(SCAN_FAULT),$(wildcard $(SCAN_FAULT_NETLIST))),$(SCAN_TOP_NETLISTS))
SCAN_TOP_WORK = $(if $(SCAN_FAULT),$(SCAN_FAULT_BUILD)/scan_top,$(CHECKS_BUILD)/scan_top)

scan-sim-top:
	@$(call require,$(SCAN_TOP_CHECKED) $(SLICE_FINAL)/$(SLICE).v $(SCAN_TOP_PLAN),$@)
	@for netlist in $(SCAN_TOP_CHECKED); do \
	  stage=$$(basename $$(dirname $$netlist)); \
	  echo "$@: $$netlist of $$(date -r $$netlist '+%F %T')"; \
	  ($(call scan_sim,$(SCAN_TOP_WORK)_$$stage,$(TOP),$$netlist $(SLICE_FINAL)/$(SLICE).v,$(SCAN_TOP_CHAINS),$(SCAN_TOP_MODELS))) \
	    || { echo "$@: FAIL on $$netlist, the top's 18 chains do not all match the planned chain table and shift from scan_in to scan_out"; exit 1; }; \
	done
	@echo "$@: PASS, all 18 chains match the planned chain table $(SCAN_TOP_PLAN) and shift, each on its planned clock, on $(SCAN_TOP_CHECKED)"

# the chains are traced on the top's own netlist first, so that the fault
# lands in the first slice chain's top segment or, while no slice chain has
# one, in the first chain of top flops alone
scan-fault-netlist:
	@case " $(SCAN_FAULTS) " in *" $(SCAN_FAULT) "*) ;; *) echo "$@: SCAN_FAULT is one of $(SCAN_FAULTS)"; exit 1;; esac
	@$(call require,$(SCAN_TOP_NETLIST) $(SLICE_FINAL)/$(SLICE).v $(SCAN_TOP_PLAN),$@)
	@rm -rf $(SCAN_FAULT_BUILD) && mkdir -p $(SCAN_FAULT_BUILD)
	@python3 scripts/scan_bench.py --top $(TOP) $(addprefix --netlist ,$(SCAN_TOP_NETLIST) $(SLICE_FINAL)/$(SLICE).v) \
	  $(addprefix --lib ,$(CHECK_LIBS)) --chains $(SCAN_TOP_CHAINS) --out $(SCAN_FAULT_BUILD)/clean \
	  > $(SCAN_FAULT_BUILD)/clean.log 2>&1 || true
	@test -s $(SCAN_FAULT_BUILD)/clean/chains.txt || { \
	  echo "$@: the chains of $(SCAN_TOP_NETLIST) could not be read"; tail -n 5 $(SCAN_FAULT_BUILD)/clean.log; exit 1; }
	@python3 tests/faults/scan_chain.py --fault $(SCAN_FAULT) --chains $(SCAN_FAULT_BUILD)/clean/chains.txt \
	  --netlist $(if $(filter %.def,$(SCAN_TOP_NETLIST)),$(SCAN_FAULT_BUILD)/clean/$(TOP).v,$(SCAN_TOP_NETLIST)) \
	  --out $(SCAN_FAULT_NETLIST)

# passes only when the scan check fails on the fault's copy with the fault's
# own message
# The copy is removed after the check, since a sign-off copy of the tree
# that held it would fail the fault's command before the fault is planted.
scan-fault-top: scan-fault-netlist
	@status=0; \
	$(MAKE) --no-print-directory scan-sim-top SCAN_FAULT=$(SCAN_FAULT) > $(SCAN_FAULT_BUILD)/check.log 2>&1 || status=$$?; \
	rm -f $(SCAN_FAULT_NETLIST); \
	cat $(SCAN_FAULT_BUILD)/check.log; \
	if test $$status -eq 0; then echo "$@: FAIL, scan-sim-top passed with $(SCAN_FAULT) planted"; exit 1; fi; \
	grep -q "$(SCAN_FAULT_SAYS_$(SCAN_FAULT))" $(SCAN_FAULT_BUILD)/check.log || { \
	  echo "$@: FAIL, scan-sim-top failed with $(SCAN_FAULT) planted but did not say '$(SCAN_FAULT_SAYS_$(SCAN_FAULT))'"; exit 1; }
	@echo "$@: PASS, scan-sim-top failed on $(SCAN_FAULT) and said '$(SCAN_FAULT_SAYS_$(SCAN_FAULT))'"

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
newest = $(if $(wildcard $(1)),$(firstword $(shell ls -t $(wildcard $(1)))),$(lastword $(1)))
ALARM_DESIGN = $(call newest,$(TOP_BUILD)/final/$(TOP).v $(TOP_BUILD)/place/$(TOP).def $(TOP_BUILD)/synth/$(TOP).v)

ALARM_HOLD_REGISTERS ?=

alarm-path-top:
	@$(call require,$(ALARM_DESIGN) $(TOP_MACRO_LIBS),$@)
	@echo "$@: $(ALARM_DESIGN) of $$(date -r $(ALARM_DESIGN) '+%F %T')"
	@python3 scripts/alarm_path.py --design $(ALARM_DESIGN) $(addprefix --lib ,$(CHECK_LIBS) $(TOP_MACRO_LIBS)) \
	  $(if $(ALARM_HOLD_REGISTERS),--hold-registers '$(ALARM_HOLD_REGISTERS)')

# flat timing of both levels in sta: the top's final netlist and parasitics
# from its whole sign-off run, and the slice's from its own, or from the
# flow's final files while the slice's run holds none
FLAT_BUILD := $(CHECKS_BUILD)/flat
FLAT_CORNERS := SS FF
FLAT_MODES := func shift
FLAT_TIMEOUT := 3600
TOP_SIGNOFF ?= build/signoff/binner_full
SLICE_SIGNOFF ?= build/signoff/bin_slice_full
FLAT_SLICE_RUN = $(wildcard $(SLICE_SIGNOFF)/report.json)
FLAT_TOP_NETLIST = $(TOP_SIGNOFF)/layout/final.v
FLAT_SLICE_NETLIST = $(if $(FLAT_SLICE_RUN),$(SLICE_SIGNOFF)/layout/final.v,$(SLICE_FINAL)/$(SLICE).v)
flat_top_spef = $(TOP_SIGNOFF)/parasitics/$(1).spef
flat_slice_spef = $(if $(FLAT_SLICE_RUN),$(SLICE_SIGNOFF)/parasitics/$(1).spef,$(SLICE_FINAL)/$(SLICE).spef)
FLAT_INPUTS = $(TOP_SIGNOFF)/report.json $(FLAT_TOP_NETLIST) $(FLAT_SLICE_NETLIST) \
  $(foreach corner,$(FLAT_CORNERS),$(call flat_top_spef,$(corner)) $(call flat_slice_spef,$(corner)))

# OpenSTA passes no clock edge through the kit's clock gate while its enable
# or test input is held at 1, which leaves the registers behind the gate
# untimed in shift mode, so the sequential views are read from run-time
# copies without that condition
FLAT_ROLE_SS := slow
FLAT_ROLE_FF := fast
FLAT_SENSOR_LIB_SS = $(SENSOR_LIB)
FLAT_SENSOR_LIB_FF = $(SENSOR_LIB_FAST)
flat_libs = $(foreach lib,$(SLICE_LIBS_$(FLAT_ROLE_$(1))),$(if $(findstring _SEQ_,$(lib)),$(FLAT_BUILD)/liberty/$(notdir $(lib)),$(lib))) \
  $(FLAT_SENSOR_LIB_$(1))
flat_liberty = mkdir -p $(FLAT_BUILD)/liberty && \
  for lib in $(foreach lib,$(SLICE_LIBS_slow) $(SLICE_LIBS_fast),$(if $(findstring _SEQ_,$(lib)),$(lib))); do \
    sed '/when : "(ENA) + (!ENA \* SE)";/d' $$lib > $(FLAT_BUILD)/liberty/$$(basename $$lib); \
  done

# the top's sign-off must have read the GDS of the slice whose netlist is
# timed; FLAT_ANY_SLICE=1 times another slice all the same and says so
FLAT_ANY_SLICE ?= 0
gds_hash = grep -o '"[^"]*/$(SLICE).gds": "[0-9a-f]*"' $(1) | cut -d'"' -f4
flat_slice_gds = $(if $(FLAT_SLICE_RUN),$(call gds_hash,$(FLAT_SLICE_RUN)),sha256sum $(SLICE_FINAL)/$(SLICE).gds | cut -c1-64)
flat_same_slice = top=$$($(call gds_hash,$(TOP_SIGNOFF)/report.json)); slice=$$($(flat_slice_gds)); \
  test -n "$$top" -a "$$top" = "$$slice" || { \
    echo "$(1): the top's sign-off read slice GDS $${top:0:12}, and the timed slice's is $${slice:0:12}"; \
    test $(FLAT_ANY_SLICE) -eq 1; }

flat_sources = echo "$(1): top $(FLAT_TOP_NETLIST) of $$(date -r $(FLAT_TOP_NETLIST) '+%F %T'), slice $(FLAT_SLICE_NETLIST) of $$(date -r $(FLAT_SLICE_NETLIST) '+%F %T')"

# one session of sta, in the background
# $(1) script, $(2) corner, $(3) mode, $(4) threads, $(5) log, $(6) further settings
flat_sta = CORNER=$(2) MODE=$(3) SIGNOFF_MODE=$(3) TOP=$(TOP) SLICE=$(SLICE) LIBS='$(call flat_libs,$(2))' \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  TOP_SPEF=$(call flat_top_spef,$(2)) SLICE_SPEF=$(call flat_slice_spef,$(2)) SDC=constraints/$(TOP)_$(3).sdc $(6) \
  timeout $(FLAT_TIMEOUT) sta -no_init -no_splash -threads $(4) -exit $(1) > $(5) 2>&1 &

# the verdict lines of each log; a log without one fails
# $(1) check, $(2) logs
flat_verdicts = status=0; \
  for log in $(2); do \
    grep -h "^$(1): .* \(PASS\|FAIL\)$$" $$log || { echo "$(1): $$log ended without a verdict"; tail -n 3 $$log; status=1; }; \
    grep -q "^$(1): .* PASS$$" $$log || status=1; \
  done; \
  test $$status -eq 0

# setup and hold across both levels, in both modes at both corners, four
# sessions of one thread side by side
flat-timing:
	@$(call require,$(FLAT_INPUTS),$@)
	@$(call flat_sources,$@)
	@$(call flat_same_slice,$@)
	@rm -rf $(FLAT_BUILD)/timing_* && $(flat_liberty)
	@$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),\
	  $(call flat_sta,scripts/flat_timing.tcl,$(corner),$(mode),1,$(FLAT_BUILD)/timing_$(corner)_$(mode).log))) wait
	@grep -h "^flat: .* \(max\|min\)  " $(FLAT_BUILD)/timing_*.log || true
	@($(call flat_verdicts,$@,$(foreach corner,$(FLAT_CORNERS),$(foreach mode,$(FLAT_MODES),$(FLAT_BUILD)/timing_$(corner)_$(mode).log)))) \
	  || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS, setup and hold met across both levels in both modes at both corners"

# the slice's functional port budgets in each of the eight positions, at both
# corners, counted from the mean clock arrival at its port registers as its
# constraints set them: inputs arrive between 0 and 409 ps after it, outputs
# leave 500 ps before the capture and change no earlier than it, and the
# clock's uncertainty falls on the slice's side
PORT_INPUT_BUDGET := 409
PORT_OUTPUT_BUDGET := 500
PORT_INPUT_HOLD := 0
PORT_OUTPUT_HOLD := 0
PORT_SETUP_UNCERTAINTY := 27
PORT_HOLD_UNCERTAINTY := 8
PORT_SETTINGS = PINS=functional INPUT_BUDGET=$(PORT_INPUT_BUDGET) OUTPUT_BUDGET=$(PORT_OUTPUT_BUDGET) \
  INPUT_HOLD=$(PORT_INPUT_HOLD) OUTPUT_HOLD=$(PORT_OUTPUT_HOLD) \
  SETUP_UNCERTAINTY=$(PORT_SETUP_UNCERTAINTY) HOLD_UNCERTAINTY=$(PORT_HOLD_UNCERTAINTY)

# the scan pins in shift mode, where the chains run, against the slice's
# shift budgets: 3000 ps each way of the 10 ns shift clock, from the same
# port-register mean
PORT_SHIFT_INPUT_BUDGET := 3000
PORT_SHIFT_OUTPUT_BUDGET := 3000
PORT_SHIFT_INPUT_HOLD := 0
PORT_SHIFT_OUTPUT_HOLD := 0
PORT_SHIFT_SETTINGS = PINS=scan INPUT_BUDGET=$(PORT_SHIFT_INPUT_BUDGET) OUTPUT_BUDGET=$(PORT_SHIFT_OUTPUT_BUDGET) \
  INPUT_HOLD=$(PORT_SHIFT_INPUT_HOLD) OUTPUT_HOLD=$(PORT_SHIFT_OUTPUT_HOLD) \
  SETUP_UNCERTAINTY=$(PORT_SETUP_UNCERTAINTY) HOLD_UNCERTAINTY=$(PORT_HOLD_UNCERTAINTY)
PORT_LOGS = $(foreach corner,$(FLAT_CORNERS),$(FLAT_BUILD)/budgets_$(corner).log $(FLAT_BUILD)/budgets_$(corner)_shift.log)

# The shift sessions find the functional port registers again and must come
# to the same registers and means as the functional sessions, or the scan
# margins would count from another reference.
port_means = sed -n 's/^port-budgets: [A-Z]* \(shift \)\{0,1\}\(u_[a-z_0-9]* [0-9][0-9]* port registers .*\)/\2/p' $(1)

# four sessions of one thread side by side
port-budgets:
	@$(call require,$(FLAT_INPUTS),$@)
	@$(call flat_sources,$@)
	@$(call flat_same_slice,$@)
	@rm -rf $(FLAT_BUILD)/budgets_* && $(flat_liberty)
	@$(foreach corner,$(FLAT_CORNERS),\
	  $(call flat_sta,scripts/port_budgets.tcl,$(corner),func,1,$(FLAT_BUILD)/budgets_$(corner).log,$(PORT_SETTINGS)) \
	  $(call flat_sta,scripts/port_budgets.tcl,$(corner),shift,1,$(FLAT_BUILD)/budgets_$(corner)_shift.log,$(PORT_SHIFT_SETTINGS))) wait
	@grep -h "^port-budgets: .* margin" $(FLAT_BUILD)/budgets_*.log || true
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
	  functional=$$($(call port_means,$(FLAT_BUILD)/budgets_$$corner.log)); \
	  scan=$$($(call port_means,$(FLAT_BUILD)/budgets_$${corner}_shift.log)); \
	  test -n "$$functional" -a "$$functional" = "$$scan" || { \
	    echo "$@: $$corner the shift session's port registers or their means differ from the functional session's"; status=1; }; \
	done; \
	($(call flat_verdicts,$@,$(PORT_LOGS))) || status=1; \
	test $$status -eq 0 || { echo "$@: FAIL"; exit 1; }
	@echo "$@: PASS, every slice port within its budget in all eight positions at both corners, the scan pins in shift mode"

# figures of a layout of the top, for comparing runs
# The top's sign-off run is timed as the sign-off times it, with the slice's
# Liberty views, and the views and the SDC must be the files that the run
# read. The figures that the run's report holds are taken from it.
NORTH_FIGURES_CORNERS := SS FF
NORTH_FIGURES_SIDE_SS := max
NORTH_FIGURES_SIDE_FF := min
NORTH_FIGURES_LAYOUT_SS := 0
NORTH_FIGURES_LAYOUT_FF := 1
NORTH_FIGURES_VIEW_SS = $(SLICE_VIEWS)/$(SLICE)_slow.lib
NORTH_FIGURES_VIEW_FF = $(SLICE_VIEWS)/$(SLICE)_fast.lib
NORTH_FIGURES_RECORDED = $(NORTH_FIGURES_VIEW_SS) $(NORTH_FIGURES_VIEW_FF) $(SENSOR_LIB) $(SENSOR_LIB_FAST) \
  constraints/$(TOP)_func.sdc
NORTH_FIGURES_READ = $(TOP_SIGNOFF)/report.json $(FLAT_TOP_NETLIST) $(call flat_top_spef,SS) $(call flat_top_spef,FF) \
  $(NORTH_FIGURES_RECORDED)
north_figures_log = $(FLAT_BUILD)/north_figures_$(1).log
NORTH_FIGURES_OUT := $(FLAT_BUILD)/north_figures.txt

.PHONY: north-figures
north-figures:
	@$(call require,$(NORTH_FIGURES_READ),$@)
	@for file in $(NORTH_FIGURES_RECORDED); do \
	  recorded=$$(grep -o "\"$$file\": \"[0-9a-f]*\"" $(TOP_SIGNOFF)/report.json | cut -d'"' -f4); \
	  test -n "$$recorded" -a "$$recorded" = "$$(sha256sum $$file | cut -c1-64)" || { \
	    echo "$@: $$file is not the one that $(TOP_SIGNOFF) read"; exit 1; }; \
	done
	@rm -f $(NORTH_FIGURES_OUT) $(foreach corner,$(NORTH_FIGURES_CORNERS),$(call north_figures_log,$(corner))) && $(flat_liberty)
	@$(foreach corner,$(NORTH_FIGURES_CORNERS),\
	  $(call flat_sta,scripts/north_figures.tcl,$(corner),func,1,$(call north_figures_log,$(corner)),\
	    SIDE=$(NORTH_FIGURES_SIDE_$(corner)) LAYOUT_FIGURES=$(NORTH_FIGURES_LAYOUT_$(corner)) \
	    SLICE_VIEW=$(NORTH_FIGURES_VIEW_$(corner)) REPORT=$(TOP_SIGNOFF)/report.json)) wait
	@status=0; \
	for corner in $(NORTH_FIGURES_CORNERS); do \
	  log=$(call north_figures_log,$$corner); \
	  grep -q "^north-figures: $$corner complete$$" $$log || { echo "$@: $$log ended early"; tail -n 3 $$log; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "$@: FAIL"; exit 1; }
	@{ echo "north-figures: read$$(for file in $(NORTH_FIGURES_READ); do printf ' %s of %s,' $$file "$$(date -r $$file '+%F %T')"; done | sed 's/,$$//')"; \
	  sed -n 's/^figure: //p' $(foreach corner,$(NORTH_FIGURES_CORNERS),$(call north_figures_log,$(corner))); } > $(NORTH_FIGURES_OUT)
	@cat $(NORTH_FIGURES_OUT)

# the north buses' route on the routed top: their wire length by layer and
# area, and the cells in the centre channel's north half
# A run passes only on the script's own closing line, so that a crash is
# never read as a pass.
NORTH_BUSES_DEF ?= $(TOP_FINAL)/$(TOP).def
NORTH_BUSES_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)
NORTH_BUSES_LOG := $(CHECKS_BUILD)/north_buses.log

.PHONY: north-buses-top fault-north-buses
north-buses-top fault-north-buses: THREADS = 4

north-buses-top:
	@$(call require,$(NORTH_BUSES_DEF) $(NORTH_BUSES_LEFS),$@)
	@mkdir -p $(CHECKS_BUILD)
	@echo "$@: $(NORTH_BUSES_DEF) of $$(date -r $(NORTH_BUSES_DEF) '+%F %T')"
	@status=0; \
	DEF=$(NORTH_BUSES_DEF) LEFS='$(NORTH_BUSES_LEFS)' \
	  $(call pnr_script,flow/binner/check_north_buses.tcl,$(NORTH_BUSES_LOG)) || status=1; \
	if grep -q "^north buses: " $(NORTH_BUSES_LOG); then sed -n '/^north buses: /,$$p' $(NORTH_BUSES_LOG); \
	else grep -E "^(PASS|FAIL|north bus checks)" $(NORTH_BUSES_LOG) || tail -n 5 $(NORTH_BUSES_LOG); fi; \
	grep -q "^north bus checks: all passed$$" $(NORTH_BUSES_LOG) || status=1; \
	if test $$status -ne 0; then echo "$@: FAIL"; exit 1; fi
	@echo "$@: PASS"

# one cell of a bus net moved into the centre channel's north half of a copy
# of the routed top, for the check above:
# make north-buses-top NORTH_BUSES_DEF=build/checks/north_buses_fault.def
NORTH_BUSES_FAULT_DEF := $(CHECKS_BUILD)/north_buses_fault.def

fault-north-buses:
	@$(call require,$(TOP_FINAL)/$(TOP).def $(NORTH_BUSES_LEFS),$@)
	@mkdir -p $(CHECKS_BUILD)
	DEF=$(TOP_FINAL)/$(TOP).def OUT=$(NORTH_BUSES_FAULT_DEF) LEFS='$(NORTH_BUSES_LEFS)' \
	  $(call pnr_script,tests/faults/north_buses.tcl,$(CHECKS_BUILD)/north_buses_fault.log) \
	  || { tail -n 5 $(CHECKS_BUILD)/north_buses_fault.log; exit 1; }
	@grep "^moved" $(CHECKS_BUILD)/north_buses_fault.log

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

# the routed top's cells by kind, and where its hold buffers end: at most 500
# named hold buffers, at most 50 of them ending only at scan inputs, and no
# cell that layout keeps out but the scan flops and clock gates, which the
# scan swap and the RTL place
# tests/cases/hold_census holds a netlist with two such buffers, which fails
# at CELL_CENSUS_SCAN=1
CELL_CENSUS_NETLIST ?= $(TOP_FINAL)/$(TOP).v
CELL_CENSUS_HOLD ?= 500
CELL_CENSUS_SCAN ?= 50
CELL_CENSUS_PLACED := SDF* ICG*

.PHONY: cell-census-top
cell-census-top:
	@$(call require,$(CELL_CENSUS_NETLIST),$@)
	python3 scripts/cell_census.py --netlist $(CELL_CENSUS_NETLIST) --top $(TOP) --clock clk --clock ring_clk \
	  --check-hold $(CELL_CENSUS_HOLD) --check-hold-scan $(CELL_CENSUS_SCAN) \
	  --kept-out '$(LAYOUT_DONT_USE)' --excepted '$(CELL_CENSUS_PLACED)'

# the same census of the routed slice, at most 560 named hold buffers and no
# kept-out cell but the scan flops and clock gates
CELL_CENSUS_SLICE_NETLIST ?= $(SLICE_FINAL)/$(SLICE).v
CELL_CENSUS_SLICE_HOLD ?= 560

.PHONY: cell-census-slice
cell-census-slice:
	@$(call require,$(CELL_CENSUS_SLICE_NETLIST),$@)
	python3 scripts/cell_census.py --netlist $(CELL_CENSUS_SLICE_NETLIST) --top $(SLICE) --clock clk \
	  --check-hold $(CELL_CENSUS_SLICE_HOLD) --kept-out '$(LAYOUT_DONT_USE)' --excepted '$(CELL_CENSUS_PLACED)'

# tests/cases/slice_census holds the routed slice of release 1.3 (commit
# 2d3c82f, written by make final-slice) gzipped; this passes only when the
# slice census fails on it for both its hold buffers and its kept-out cells
CELL_CENSUS_SLICE_FAULT := tests/cases/slice_census/$(SLICE).v.gz
CELL_CENSUS_SLICE_FAULT_LOG := $(CHECKS_BUILD)/cell_census_slice_fault.log

.PHONY: cell-census-slice-fault
cell-census-slice-fault:
	@$(call require,$(CELL_CENSUS_SLICE_FAULT),$@)
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	$(MAKE) --no-print-directory cell-census-slice CELL_CENSUS_SLICE_NETLIST=$(CELL_CENSUS_SLICE_FAULT) \
	  > $(CELL_CENSUS_SLICE_FAULT_LOG) 2>&1 || status=$$?; \
	grep "^cell_census:" $(CELL_CENSUS_SLICE_FAULT_LOG) || tail -n 5 $(CELL_CENSUS_SLICE_FAULT_LOG); \
	if test $$status -eq 0; then echo "$@: FAIL, cell-census-slice passed on $(CELL_CENSUS_SLICE_FAULT)"; exit 1; fi; \
	grep -q "^cell_census: FAIL hold buffers [0-9]* above $(CELL_CENSUS_SLICE_HOLD);.* cells that layout keeps out (" \
	  $(CELL_CENSUS_SLICE_FAULT_LOG) || { \
	  echo "$@: FAIL, cell-census-slice failed on $(CELL_CENSUS_SLICE_FAULT) without both findings"; exit 1; }
	@echo "$@: PASS, cell-census-slice failed on the hold buffers and the kept-out cells of $(CELL_CENSUS_SLICE_FAULT)"

# sign-off's fault: release 1.3's routed slice put in place of the routed
# slice's netlist, on which cell-census-slice must fail
.PHONY: cell-census-slice-plant
cell-census-slice-plant:
	@$(call require,$(CELL_CENSUS_SLICE_FAULT),$@)
	@$(call require,$(CELL_CENSUS_SLICE_NETLIST),$@)
	gunzip -c $(CELL_CENSUS_SLICE_FAULT) > $(CELL_CENSUS_SLICE_NETLIST)

# power of a level's sign-off run by group, unit, clock gate, threshold
# voltage and drive, from its power report and the routed netlist
POWER_RUN_SLICE ?= build/signoff/bin_slice_full
POWER_RUN_TOP ?= build/signoff/binner_full

.PHONY: power-breakdown-slice power-breakdown-top power-breakdown-fault
power-breakdown-slice:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/power_breakdown.py --run $(POWER_RUN_SLICE) --netlist $(SLICE_FINAL)/$(SLICE).v --top $(SLICE) \
	  --out $(CHECKS_BUILD)/power_breakdown_slice.txt

power-breakdown-top:
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/power_breakdown.py --run $(POWER_RUN_TOP) --netlist $(TOP_FINAL)/$(TOP).v --top $(TOP) \
	  --out $(CHECKS_BUILD)/power_breakdown_top.txt

# tests/cases/power_breakdown holds a power table with a line of five fields;
# this passes only when the breakdown fails on that line
POWER_BREAKDOWN_FAULT := tests/cases/power_breakdown
power-breakdown-fault:
	@mkdir -p $(CHECKS_BUILD)
	@status=0; \
	python3 scripts/power_breakdown.py --run $(POWER_BREAKDOWN_FAULT) --netlist $(POWER_BREAKDOWN_FAULT)/$(SLICE).v \
	  --top $(SLICE) > $(CHECKS_BUILD)/power_breakdown_fault.log 2>&1 || status=$$?; \
	cat $(CHECKS_BUILD)/power_breakdown_fault.log; \
	if test $$status -eq 0; then echo "$@: FAIL, the breakdown passed on $(POWER_BREAKDOWN_FAULT)"; exit 1; fi; \
	grep -q "^power_breakdown: FAIL instances.tsv line 3 unparsed" $(CHECKS_BUILD)/power_breakdown_fault.log || { \
	  echo "$@: FAIL, the breakdown failed on $(POWER_BREAKDOWN_FAULT) for another reason"; exit 1; }
	@echo "$@: PASS, the breakdown failed on the unparsed line of $(POWER_BREAKDOWN_FAULT)"
