SENSOR_BUILD := $(CHECKS_BUILD)/sensor
SENSOR_INSTANCE := u_sensor
SENSOR_DEF ?= $(TOP_FINAL)/$(TOP).def
SENSOR_NETLIST ?= $(TOP_FINAL)/$(TOP).v
SENSOR_LEFS = $(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(TOP_MACRO_LEFS)
SENSOR_BENCH_LOG ?= $(BENCH_BUILD)/sensor.log
SENSOR_ALARM_CYCLES := 3
SENSOR_PICTURE ?= runs/pictures/sensor_halo.png
SENSOR_EXCERPT ?= runs/excerpts/sensor_record.txt

sensor_def = python3 scripts/sensor_def.py $(1) --def $(2) --sensor $(SENSOR_INSTANCE) $(addprefix --lef ,$(SENSOR_LEFS))

.PHONY: sensor-record sensor-halo sensor-picture sensor-routing sensor-drop sensor-stacks sensor-alarm \
  sensor-fault sensor-faults

# halo, signal blockage and supply stacks, from the routed DEF
sensor-halo sensor-routing sensor-stacks:
	@$(call require,$(SENSOR_DEF),$@)
	@$(call sensor_def,$(subst sensor-,,$@),$(SENSOR_DEF))

# close-up of the sensor and its halo
sensor-picture:
	@$(call require,$(SENSOR_DEF),$@)
	@mkdir -p $(SENSOR_BUILD) $(dir $(SENSOR_PICTURE))
	@rm -f $(SENSOR_PICTURE)
	@DEF=$(SENSOR_DEF) PNG=$(SENSOR_PICTURE) SENSOR=$(SENSOR_INSTANCE) HALO=3.0 RESOLUTION=0.06 LEFS='$(SENSOR_LEFS)' \
	  $(call view_script,scripts/sensor_picture.tcl,$(SENSOR_BUILD)/picture.log) || { tail -n 3 $(SENSOR_BUILD)/picture.log; exit 1; }
	@grep -h "^sensor_picture" $(SENSOR_BUILD)/picture.log
	@test -s $(SENSOR_PICTURE) || { echo "$@: FAIL, no picture written"; exit 1; }
	@echo "$@: $(SENSOR_PICTURE) written, $$(stat -c %s $(SENSOR_PICTURE)) bytes"

# the drop figures count only if sign-off's drop analysis read this very DEF;
# a run of an ECO also lists the frozen start's DEF, so the path must match;
# SIGNOFF_DEF_NAME is the DEF's path as the run lists it, where the run was
# made from another folder
SIGNOFF_DEF_NAME ?= $(SENSOR_DEF)
signoff_def_hash = { grep -o '"$(SIGNOFF_DEF_NAME)": "[0-9a-f]*"' $(1) || true; } | cut -d'"' -f4

sensor-drop:
	@$(call require,$(SENSOR_DEF) $(TOP_SIGNOFF)/report.json,$@)
	@read=$$($(call signoff_def_hash,$(TOP_SIGNOFF)/report.json)); checked=$$(sha256sum $(SENSOR_DEF) | cut -c1-64); \
	  echo "$@: sign-off run $(TOP_SIGNOFF) read DEF $${read:0:12}, $(SENSOR_DEF) is $${checked:0:12}"; \
	  test -n "$$read" -a "$$read" = "$$checked" || { echo "$@: FAIL, the drop analysis is not of this layout"; exit 1; }
	@$(MAKE) --no-print-directory sensor-ir-top SENSOR_IR=$(TOP_SIGNOFF)/ir

# the bench's alarm figure, from its sensor run, which runs alone when its
# log is missing; then the flops between the pin and sens_alarm in the final
# netlist
sensor-alarm:
	@$(if $(filter $(BENCH_BUILD)/sensor.log,$(SENSOR_BENCH_LOG)),test -s $(SENSOR_BENCH_LOG) || \
	  $(MAKE) --no-print-directory THREADS=4 sim BENCH_RUNS=sensor || true,true)
	@$(call require,$(SENSOR_BENCH_LOG),$@)
	@echo "$@: $(SENSOR_BENCH_LOG) of $$(date -r $(SENSOR_BENCH_LOG) '+%F %T')"
	@grep -h "^FIGURE alarm_cycles\|^BENCH \(PASS\|FAIL\)" $(SENSOR_BENCH_LOG) || true
	@cycles=$$(awk '$$1 == "FIGURE" && $$2 == "alarm_cycles" {print $$3}' $(SENSOR_BENCH_LOG)); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(SENSOR_BENCH_LOG) | tail -n 1); \
	  test "$$cycles" = "$(SENSOR_ALARM_CYCLES)" -a "$$verdict" = "BENCH PASS" || { \
	    echo "$@: FAIL, the bench gives alarm_cycles '$$cycles' and '$$verdict', against exactly $(SENSOR_ALARM_CYCLES) and BENCH PASS"; \
	    exit 1; }
	@echo "$@: bench PASS, alarm_cycles $(SENSOR_ALARM_CYCLES)"
	@$(MAKE) --no-print-directory alarm-path-top ALARM_DESIGN=$(SENSOR_NETLIST)

# every part, each even when one before it failed; what they print goes to
# the run's excerpt too
SENSOR_PARTS := sensor-halo sensor-picture sensor-routing sensor-drop sensor-stacks sensor-alarm

sensor-record:
	@mkdir -p $(SENSOR_BUILD) $(dir $(SENSOR_EXCERPT))
	@failed=""; \
	{ echo "written by make sensor-record on $(SENSOR_DEF), sha256 $$(sha256sum $(SENSOR_DEF) 2>/dev/null | cut -c1-12), $$(date -r $(SENSOR_DEF) '+%F %T' 2>/dev/null)"; \
	  for part in $(SENSOR_PARTS); do \
	    echo; echo "make $$part"; \
	    $(MAKE) --no-print-directory $$part > $(SENSOR_BUILD)/$$part.log 2>&1 || failed="$$failed $$part"; \
	    grep -v "^make" $(SENSOR_BUILD)/$$part.log || true; \
	  done; \
	  echo; if test -n "$$failed"; then echo "sensor-record: FAIL,$$failed"; else echo "sensor-record: PASS, every part"; fi; \
	} > $(SENSOR_EXCERPT); \
	cat $(SENSOR_EXCERPT); \
	test -z "$$failed"

# one planted fault at the sensor in a copy of the routed DEF, and every
# fault with the part that must fail on it
SENSOR_DEF_FAULTS := cell_in_halo:halo no_hard_halo:halo signal_wire:routing signal_via:routing \
  wire_past_pin:routing no_vdd_stack:stacks
SENSOR_FAULTS_BUILD := $(SENSOR_BUILD)/faults

sensor-fault:
	@mkdir -p $(SENSOR_FAULTS_BUILD)
	python3 tests/faults/sensor_def.py --def $(SENSOR_DEF) --lef $(SENSOR_LEF) --sensor $(SENSOR_INSTANCE) \
	  --fault $(FAULT) --out $(SENSOR_FAULTS_BUILD)/$(FAULT).def

sensor_caught = if $(MAKE) --no-print-directory $(2) > $(SENSOR_FAULTS_BUILD)/$(1).out 2>&1; then \
    result=MISSED; missed=$$((missed + 1)); else result=CAUGHT; caught=$$((caught + 1)); fi; \
  printf '%s %-14s %s\n' $$result $(1) "$$(grep -h ': FAIL' $(SENSOR_FAULTS_BUILD)/$(1).out | head -n 1 | cut -c1-150)"

sensor-faults:
	@$(call require,$(SENSOR_DEF) $(SENSOR_BENCH_LOG),$@)
	@mkdir -p $(SENSOR_FAULTS_BUILD)
	@caught=0; missed=0; \
	for entry in $(SENSOR_DEF_FAULTS); do \
	  fault=$${entry%%:*}; part=$${entry##*:}; \
	  $(MAKE) --no-print-directory sensor-fault FAULT=$$fault > /dev/null; \
	  $(call sensor_caught,$$fault,sensor-$$part SENSOR_DEF=$(SENSOR_FAULTS_BUILD)/$$fault.def); \
	done; \
	$(call sensor_caught,other_layout,sensor-drop SENSOR_DEF=$(SENSOR_FAULTS_BUILD)/cell_in_halo.def); \
	sed 's/^FIGURE alarm_cycles .*/FIGURE alarm_cycles 4/' $(SENSOR_BENCH_LOG) > $(SENSOR_FAULTS_BUILD)/sensor_alarm_four.log; \
	$(call sensor_caught,alarm_four,sensor-alarm SENSOR_BENCH_LOG=$(SENSOR_FAULTS_BUILD)/sensor_alarm_four.log); \
	grep -v '^FIGURE alarm_cycles' $(SENSOR_BENCH_LOG) > $(SENSOR_FAULTS_BUILD)/sensor_alarm_none.log; \
	$(call sensor_caught,alarm_none,sensor-alarm SENSOR_BENCH_LOG=$(SENSOR_FAULTS_BUILD)/sensor_alarm_none.log); \
	sed 's/^BENCH PASS$$/BENCH FAIL/' $(SENSOR_BENCH_LOG) > $(SENSOR_FAULTS_BUILD)/sensor_bench_fail.log; \
	$(call sensor_caught,bench_fail,sensor-alarm SENSOR_BENCH_LOG=$(SENSOR_FAULTS_BUILD)/sensor_bench_fail.log); \
	echo "sensor-faults: $$caught caught, $$missed missed"; \
	test $$missed -eq 0
