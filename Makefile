.DEFAULT_GOAL := all
SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

include tools/tools.mk

# a stage runs again when the content of its inputs changes, not their dates:
# its stamp is named by a hash of the inputs' content and of its settings
# $(1) files, $(2) words
content_hash = $(shell { cat $(sort $(1)) /dev/null; echo '$(2)'; } | sha256sum | cut -c1-16)

# $(1) stamp folder, $(2) stage, $(3) hash
stamp = $(1)/$(2).$(3)

# drop the stamps of a stage's earlier inputs
# $(1) stamp folder, $(2) stage
clear_stamps = mkdir -p $(1) && rm -f $(1)/$(2).*

include flow/bin_slice/bin_slice.mk
-include flow/binner/binner.mk
-include tests/ci.mk
-include tests/checks.mk
-include tests/sensor.mk
-include flow/binner/eco.mk
-include flow/binner/eco_crossings.mk
-include flow/grade_1200/grade.mk
include flow/handoff.mk

.PHONY: all model sim check-floorplan clean
all: place-slice early-slice equiv-slice check-floorplan

model:
	$(MAKE) -C model/murphi model

ifneq ($(wildcard tb/bench.mk),)
include tb/bench.mk
else
sim:
	@echo "sim: tb/bench.mk is missing" >&2
	@exit 1
endif

check-floorplan: check-floorplan-slice slvt-slice utilization-slice

# the top level, once its fragment is in place
ifneq ($(wildcard flow/binner/binner.mk),)
all: place-top early-top check-floorplan-top
check-floorplan: check-floorplan-top
endif

clean:
	rm -rf build/bin_slice build/signoff_early_slice build/binner build/signoff_early_top

# every level from RTL to GDS, its whole sign-off, the project's checks, the
# sensor's record and the hand-off views, read back, then the ECOs on the
# routed tops with the same; the 1.2 GHz grade's levels are built and judged
# side by side with the 1.1 GHz ones. Each lane builds its slice, starts the
# slice's sign-off run and builds its tops meanwhile; the tops' sign-off runs
# then go at once, since their power and levels checks read the slices'
# runs; last come the project's checks and hand-offs in two lanes. Every
# sign-off run is judged by the release bars and writes a log of its own,
# and the grade's output is printed after. Each part runs even when an
# earlier one fails, and the failures are listed; the lists of failed parts
# start empty, so that the last step reads files that exist.
SIGNOFF_SLICE_BUILDS := final-slice
SIGNOFF_BUILDS := routed-views-top final-top eco-route cross-route
SIGNOFF_SLICE_RUNS := signoff-slice
SIGNOFF_RUNS := signoff-top signoff-eco signoff-cross
SIGNOFF_PARTS := cell-census-slice north-buses-top cell-census-top \
  checks flat-timing port-budgets sensor-ir-top sensor-record handoff handoff-check \
  eco-checks eco-bench-observed picture-eco handoff-eco handoff-check-eco \
  cross-checks cross-tests-observed picture-cross handoff-cross handoff-check-cross
GRADE_SIGNOFF_SLICE_BUILDS := final-slice-1200
GRADE_SIGNOFF_BUILDS := routed-views-top-1200 final-top-1200 cross-route-1200
GRADE_SIGNOFF_SLICE_RUNS := signoff-slice-1200
GRADE_SIGNOFF_RUNS := signoff-top-1200 signoff-cross-1200
GRADE_SIGNOFF_PARTS := cell-census-slice-1200 utilization-slice-1200 slvt-slice-1200 \
  north-buses-top-1200 cell-census-top-1200 slvt-top-1200 checks-1200 flat-timing-1200 \
  port-budgets-1200 sensor-ir-top-1200 sensor-record-1200 same-floorplan-1200 handoff-1200 handoff-check-1200 \
  power-breakdown-slice-1200 power-breakdown-top-1200 \
  cross-checks-1200 cross-tests-observed-1200 picture-cross-1200 handoff-cross-1200 handoff-check-cross-1200
# the grade's abstracts against the 1.1 GHz hand-off's, once both stand
GRADE_SIGNOFF_AFTER := lef-footprint-1200 lef-footprint-fault-1200
SIGNOFF_FAILED := build/signoff_failed
SIGNOFF_LOGS := build/signoff_logs
SIGNOFF_SLICE_JOBS := 4
SIGNOFF_RUN_JOBS := 3

# $(1) parts, $(2) list of failed parts, $(3) sign-off cores
signoff_parts = for target in $(1); do \
    $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(3) || echo $$target >> $(2); \
  done

# $(1) sign-off runs, each in the background with its own log, $(2) cores
signoff_runs = for target in $(1); do \
    { $(MAKE) --no-print-directory $$target SIGNOFF_JOBS=$(2) SIGNOFF_RELEASE=--release \
        > $(SIGNOFF_LOGS)/$$target.log 2>&1 || echo $$target >> $(SIGNOFF_FAILED).runs; } & \
  done

# $(1) slice builds, $(2) slice runs, $(3) top builds, $(4) list of failed
# parts, $(5) cores
signoff_lane = $(call signoff_parts,$(1),$(4),$(5)); \
  $(call signoff_runs,$(2),$(SIGNOFF_SLICE_JOBS)); \
  $(call signoff_parts,$(3),$(4),$(5)); \
  wait

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_FAILED).* $(SIGNOFF_LOGS) && mkdir -p $(GRADE_ROOT) $(SIGNOFF_LOGS)
	touch $(SIGNOFF_FAILED).main $(SIGNOFF_FAILED).grade $(SIGNOFF_FAILED).runs
	{ $(call signoff_lane,$(GRADE_SIGNOFF_SLICE_BUILDS),$(GRADE_SIGNOFF_SLICE_RUNS),$(GRADE_SIGNOFF_BUILDS),$(SIGNOFF_FAILED).grade,7); } \
	  > $(GRADE_ROOT)/signoff_builds.log 2>&1 & \
	{ $(call signoff_lane,$(SIGNOFF_SLICE_BUILDS),$(SIGNOFF_SLICE_RUNS),$(SIGNOFF_BUILDS),$(SIGNOFF_FAILED).main,8); }; \
	wait
	$(call signoff_runs,$(SIGNOFF_RUNS) $(GRADE_SIGNOFF_RUNS),$(SIGNOFF_RUN_JOBS)); wait
	for target in $(SIGNOFF_SLICE_RUNS) $(GRADE_SIGNOFF_SLICE_RUNS) $(SIGNOFF_RUNS) $(GRADE_SIGNOFF_RUNS); do \
	  echo "$$target: $$(grep -E '^SIGNOFF ' $(SIGNOFF_LOGS)/$$target.log | tail -n 1)"; \
	done
	{ $(call signoff_parts,$(GRADE_SIGNOFF_PARTS),$(SIGNOFF_FAILED).grade,7); } > $(GRADE_ROOT)/signoff_parts.log 2>&1 & \
	$(call signoff_parts,$(SIGNOFF_PARTS),$(SIGNOFF_FAILED).main,8); \
	wait
	{ $(call signoff_parts,$(GRADE_SIGNOFF_AFTER),$(SIGNOFF_FAILED).grade,7); } >> $(GRADE_ROOT)/signoff_parts.log 2>&1
	cat $(GRADE_ROOT)/signoff_builds.log $(GRADE_ROOT)/signoff_parts.log
	failed="$$(cat $(SIGNOFF_FAILED).runs $(SIGNOFF_FAILED).main $(SIGNOFF_FAILED).grade | tr '\n' ' ')"; \
	if [ -n "$$failed" ]; then echo "make signoff: failed: $$failed"; exit 1; fi
