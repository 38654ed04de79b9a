CI_BUILD := build/ci
CI_THREADS := 4
CI_STEPS := function-slice place-slice check-placed-slice equiv-slice \
  early-slice early-top check-placed-top check-floorplan cell-census-slice-fault \
  power-breakdown-fault eco-alarm-runs eco-bench-observed
# the top's function, the longest step, and the 1.2 GHz grade's slice with
# the reset crossings ECO's runs each run in a lane of their own beside the
# steps above
CI_TOP_STEPS := function-top
CI_GRADE_STEPS := place-slice-1200 early-slice-1200 equiv-slice-1200 cross-reset-runs cross-tests-observed
CI_LANES := main top grade

.PHONY: ci $(addprefix ci-,$(CI_STEPS) $(CI_TOP_STEPS) $(CI_GRADE_STEPS))

# every step runs, each with its own log; a failed step shows its log's last
# line; each lane counts its steps in a file of its own
# $(1) steps, $(2) lane
ci_lane = passed=0; failed=0; \
  for step in $(1); do \
    start=$$(date +%s); \
    if $(MAKE) --no-print-directory ci-$$step THREADS=$(CI_THREADS) SIGNOFF_JOBS=$(CI_THREADS) > $(CI_BUILD)/$$step.log 2>&1; then \
      result=PASS; passed=$$((passed + 1)); reason=""; \
    else \
      result=FAIL; failed=$$((failed + 1)); \
      reason=$$(grep -v -e '^\s*$$' -e '^make' $(CI_BUILD)/$$step.log | tail -n 1 | cut -c1-160); \
    fi; \
    printf '%s %-20s %5d s  %s\n' $$result $$step $$(($$(date +%s) - start)) "$$reason"; \
  done; \
  echo "$$passed $$failed" > $(CI_BUILD)/$(2).count

ci:
	@rm -rf $(CI_BUILD) && mkdir -p $(CI_BUILD)
	@{ $(call ci_lane,$(CI_TOP_STEPS),top); } > $(CI_BUILD)/top.lane 2>&1 & \
	{ $(call ci_lane,$(CI_GRADE_STEPS),grade); } > $(CI_BUILD)/grade.lane 2>&1 & \
	{ $(call ci_lane,$(CI_STEPS),main); }; \
	wait; \
	cat $(CI_BUILD)/top.lane $(CI_BUILD)/grade.lane; \
	passed=0; failed=0; \
	for lane in $(CI_LANES); do \
	  test -s $(CI_BUILD)/$$lane.count || { echo "CI lane $$lane ended without its count"; failed=$$((failed + 1)); continue; }; \
	  read lane_passed lane_failed < $(CI_BUILD)/$$lane.count; \
	  passed=$$((passed + lane_passed)); failed=$$((failed + lane_failed)); \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# lock, design, bench, mutants and coverage: a partial verdict, or an open one whose
# failures are all pending
CI_FUNCTION := lock$(comma)design$(comma)bench$(comma)mutants$(comma)coverage
ci_function = $(call signoff,signoff/$(1).toml,--only $(CI_FUNCTION) --out $(CI_BUILD)/function_$(1)) \
  | tee $(CI_BUILD)/function_$(1).verdict; \
  tail -n 1 $(CI_BUILD)/function_$(1).verdict | grep -Eq '^SIGNOFF (PARTIAL|OPEN)'

ci-function-slice:
	$(call ci_function,bin_slice)

ci-function-top:
	$(call ci_function,binner)

# the slice through placement, then its constraints in both modes, its macros
# and its supplies on the placed database
ci-place-slice:
	$(MAKE) --no-print-directory place-slice

ci_placed = test -e $(SLICE_PLACE) || { echo "the slice is not placed"; exit 1; }

ci-check-placed-slice:
	@$(ci_placed)
	status=0; \
	for sdc in constraints/bin_slice_func.sdc constraints/bin_slice_shift.sdc; do \
	  mode=$$(basename $$sdc .sdc); \
	  ODB=$(SLICE_ORFS)/3_place.odb SDC=$$sdc LIBS='$(call slow_libs,$(VTS)) $(SLICE_MACRO_LIBS)' \
	    $(call pnr_script,scripts/ci_check_placed.tcl,$(CI_BUILD)/check_placed_$$mode.log) || status=1; \
	  grep -h '^ci_check_placed:' $(CI_BUILD)/check_placed_$$mode.log | sed "s/^/$$mode /" || status=1; \
	done; \
	exit $$status

ci-equiv-slice:
	@$(ci_placed)
	$(MAKE) --no-print-directory equiv-slice

# early sign-off of each level on its placed DEF; the top is placed against the
# abstract of the placed slice
ci_early = | tee $(1); tail -n 1 $(1) | grep -q '^SIGNOFF PARTIAL'

# the slice's sign-off configuration names the memories' power views, which
# an early run reads as well
ci-early-slice:
	@$(ci_placed)
	$(MAKE) --no-print-directory power-views-slice
	$(MAKE) --no-print-directory early-slice $(call ci_early,$(CI_BUILD)/early_slice.verdict)

# the top's synthesis stamp names the abstract's LEF only once it exists, so
# the abstract is made first in a make of its own, or the next make would
# build the top again
ci-early-top:
	@$(ci_placed)
	$(MAKE) --no-print-directory abstract-slice
	$(MAKE) --no-print-directory early-top $(call ci_early,$(CI_BUILD)/early_top.verdict)

# the placed top held to the same checks as the slice
ci-check-placed-top:
	@$(ci_placed)
	$(MAKE) --no-print-directory check-placed-top

# floorplan, scan and layer targets of both placed levels
ci-check-floorplan:
	@$(ci_placed)
	$(MAKE) --no-print-directory check-floorplan

# the slice census on release 1.3's routed slice, which it must fail
ci-cell-census-slice-fault:
	$(MAKE) --no-print-directory cell-census-slice-fault

# the power breakdown on a table with an unparsed line, which it must fail
ci-power-breakdown-fault:
	$(MAKE) --no-print-directory power-breakdown-fault

# the alarm hold ECO's patch applied to a copy: its bench's alarm runs on the
# patched RTL, and release 1.5's bench seen to fail there
ci-eco-alarm-runs:
	$(MAKE) --no-print-directory eco-alarm-runs

ci-eco-bench-observed:
	$(MAKE) --no-print-directory eco-bench-observed

# the reset crossings ECO's patch applied to a copy: its new runs in four
# states on the patched RTL, and each seen to fail on the RTL before it
ci-cross-reset-runs:
	$(MAKE) --no-print-directory cross-reset-runs

ci-cross-tests-observed:
	$(MAKE) --no-print-directory cross-tests-observed

# the grade's slice through placement in the grade's copy, its early sign-off
# on the placed DEF and the placed netlist against the RTL
ci-place-slice-1200:
	$(MAKE) --no-print-directory place-slice-1200

ci_grade_placed = test -e $(GRADE_BUILD)/bin_slice/place/placed.def || { echo "the grade's slice is not placed"; exit 1; }

ci-early-slice-1200:
	@$(ci_grade_placed)
	$(MAKE) --no-print-directory early-slice-1200 $(call ci_early,$(CI_BUILD)/early_slice_1200.verdict)

ci-equiv-slice-1200:
	@$(ci_grade_placed)
	$(MAKE) --no-print-directory equiv-slice-1200
