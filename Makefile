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
# sensor's record and the hand-off views, read back, then the alarm hold ECO
# on the routed top with the same; each part runs even when an earlier one
# fails, and the failures are listed
SIGNOFF_PARTS := final-slice signoff-slice cell-census-slice routed-views-top final-top north-buses-top cell-census-top signoff-top \
  checks flat-timing port-budgets sensor-ir-top sensor-record handoff handoff-check \
  eco-route signoff-eco eco-checks eco-bench-observed picture-eco handoff-eco handoff-check-eco

.PHONY: signoff
signoff:
	failed=""; \
	for target in $(SIGNOFF_PARTS); do \
	  $(MAKE) --no-print-directory $$target || failed="$$failed $$target"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi
