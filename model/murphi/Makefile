BUILD ?= ../../build/murphi
THREADS ?= 4
LIMIT ?= 300
RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -O2 -mcx16

MODELS := pass_protocol append_pipeline
FAULTS := $(basename $(notdir $(wildcard faults/*.patch)))

RUMUR_FLAGS := --quiet --threads $(THREADS) --deadlock-detection stuck

.PHONY: model faults clean tool
.SECONDARY:

model: $(addprefix run-,$(MODELS))

faults: $(addprefix fault-,$(FAULTS))

tool:
	@command -v $(RUMUR) >/dev/null || { echo "$(RUMUR) not found: install the Debian package rumur"; exit 1; }

$(BUILD) $(BUILD)/faults:
	mkdir -p $@

$(BUILD)/%.c: %.m | tool $(BUILD)
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/faults/%.m: faults/%.patch $(addsuffix .m,$(MODELS)) | $(BUILD)/faults
	cp $$(sed -n 's/^--- //p' $< | head -n 1) $@
	patch --quiet $@ $<

$(BUILD)/faults/%.c: $(BUILD)/faults/%.m | tool
	$(RUMUR) $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a run past the limit fails like an error
run-%: $(BUILD)/%
	@echo "checking $*"
	@start=$$(date +%s); \
	timeout $(LIMIT) $< > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	grep -h -A2 'State Space Explored' $(BUILD)/$*.log | tail -n 1; \
	grep -h 'cover' $(BUILD)/$*.log || true; \
	echo "$* took $$((end - start)) s"; \
	if [ $$status -ne 0 ]; then \
	  grep -h -A2 'error trace for\|violated' $(BUILD)/$*.log | head -n 6; \
	  echo "$* FAILED (status $$status, log $(BUILD)/$*.log)"; exit 1; \
	fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "$* gave no result"; exit 1; }; \
	echo "$* passed"

# each planted bug must be caught within the limit
fault-%: $(BUILD)/faults/%
	@timeout $(LIMIT) $< > $(BUILD)/faults/$*.log 2>&1; status=$$?; \
	if [ $$status -eq 1 ] && grep -q 'error(s) found' $(BUILD)/faults/$*.log; then \
	  echo "$* caught: $$(grep -h -A2 'error trace for\|violated' $(BUILD)/faults/$*.log | grep -v '^--\|^$$\|error trace for' | head -n 1 | sed 's/^[[:space:]]*//')"; \
	else \
	  echo "$* NOT caught (status $$status)"; exit 1; \
	fi

clean:
	rm -rf $(BUILD)
