# the 1.2 GHz speed grade, built in a copy of the project: the alarm hold
# patch applied, the grade's functional constraints in place of the 1.1 GHz
# ones and its settings appended to each level's, so that the checkout
# itself still builds releases 1.5 and 1.6 unchanged
GRADE := 1200
GRADE_ROOT := build/grade_$(GRADE)
GRADE_BUILD := $(GRADE_ROOT)/build
GRADE_STAMPS := $(GRADE_BUILD)/stamps
GRADE_COPIED := Makefile constraints designs eco flow macros model rtl scripts signoff tb tests tools
GRADE_SETTINGS := flow/grade_$(GRADE)
GRADE_SRC_HASH := $(call content_hash,$(shell find $(GRADE_COPIED) -type f),)
GRADE_SRC := $(call stamp,$(GRADE_STAMPS),src,$(GRADE_SRC_HASH))

$(GRADE_SRC):
	$(call clear_stamps,$(GRADE_STAMPS),src)
	cp -r $(GRADE_COPIED) $(GRADE_ROOT)
	patch -d $(GRADE_ROOT) -p1 --no-backup-if-mismatch --quiet < eco/alarm_hold.patch
	cp constraints/grade_$(GRADE)/*.sdc $(GRADE_ROOT)/constraints
	cat $(GRADE_SETTINGS)/bin_slice.mk >> $(GRADE_ROOT)/flow/bin_slice/config.mk
	cat $(GRADE_SETTINGS)/binner.mk >> $(GRADE_ROOT)/flow/binner/config.mk
	cat $(GRADE_SETTINGS)/checks.mk >> $(GRADE_ROOT)/tests/checks.mk
	touch $@

# a target of the copy's own make, run in the copy
# $(1) targets, $(2) further settings
grade_make = $(MAKE) --no-print-directory -C $(GRADE_ROOT) $(1) $(2)

.PHONY: grade-src
grade-src: $(GRADE_SRC)

# stages of the grade's levels, by the copy's own names
GRADE_STAGES := synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice \
  equiv-slice check-floorplan-slice slvt-slice utilization-slice power-views-slice cell-census-slice \
  abstract-slice routed-views-top synth-top floorplan-top place-top cts-top grt-top route-top final-top \
  check-floorplan-top slvt-top north-buses-top cell-census-top checks flat-timing port-budgets \
  sensor-ir-top sensor-record handoff handoff-check picture-slice-routed picture-top-routed \
  picture-clock-slice picture-clock-top power-breakdown-slice power-breakdown-top
.PHONY: $(GRADE_STAGES:%=%-$(GRADE))
$(GRADE_STAGES:%=%-$(GRADE)): %-$(GRADE): $(GRADE_SRC)
	$(call grade_make,$*)

# sign-off of the grade's levels from the checkout, into the folders where
# the copy's own checks look for them
signoff-slice-$(GRADE): final-slice-$(GRADE) power-views-slice-$(GRADE)
	$(call signoff,signoff/bin_slice_$(GRADE).toml,--out $(GRADE_BUILD)/signoff/bin_slice_full)

signoff-top-$(GRADE): final-top-$(GRADE)
	$(call signoff,signoff/binner_$(GRADE).toml,--out $(GRADE_BUILD)/signoff/binner_full)

early-slice-$(GRADE): place-slice-$(GRADE) power-views-slice-$(GRADE)
	$(call signoff,signoff/bin_slice_$(GRADE).toml,--early $(GRADE_BUILD)/bin_slice/place/placed.def \
	  --out $(GRADE_BUILD)/signoff_early_slice)

# the grade's routed levels on release 1.5's floorplan: die area, rows, every
# macro's place and orientation, every pin and every supply stripe, against
# the 1.1 GHz layouts
GRID_LAYERS := M1 M2 M3 M4 M5 M6 M7 M8 M9
SAME_FLOORPLAN_SLICE_DEF ?= $(GRADE_BUILD)/bin_slice/final/bin_slice.def
SAME_FLOORPLAN_TOP_DEF ?= $(GRADE_BUILD)/binner/final/binner.def
.PHONY: same-floorplan-$(GRADE) same-floorplan-fault-$(GRADE)
same-floorplan-$(GRADE):
	status=0; \
	python3 scripts/same_floorplan.py --def $(SAME_FLOORPLAN_SLICE_DEF) --reference $(SLICE_FINAL)/$(SLICE).def \
	  --macros 'fakeram_256x64 fakeregfile_128x64' --grid-layers '$(GRID_LAYERS)' || status=1; \
	python3 scripts/same_floorplan.py --def $(SAME_FLOORPLAN_TOP_DEF) --reference $(TOP_FINAL)/$(TOP).def \
	  --macros 'bin_slice droop_temp_sensor' --grid-layers '$(GRID_LAYERS)' || status=1; \
	exit $$status

# the grade's top with the sensor one site east, which the comparison must
# refuse; sign-off's fault run writes it over the routed DEF of its own copy
SAME_FLOORPLAN_FAULT ?= $(GRADE_BUILD)/faults/binner_sensor_moved.def
SAME_FLOORPLAN_FAULT_SOURCE ?= $(GRADE_BUILD)/binner/final/binner.def
same-floorplan-fault-$(GRADE):
	mkdir -p $(dir $(SAME_FLOORPLAN_FAULT))
	python3 tests/faults/move_macro.py --def $(SAME_FLOORPLAN_FAULT_SOURCE) --master droop_temp_sensor \
	  --out $(SAME_FLOORPLAN_FAULT)

# the grade's hand-off abstracts against release 1.5's, which the 1.1 GHz
# hand-off holds: each macro's class, size, pins and port shapes
LEF_FOOTPRINT_TOP ?= $(GRADE_BUILD)/handoff/binner.lef
.PHONY: lef-footprint-$(GRADE) lef-footprint-fault-$(GRADE)
lef-footprint-$(GRADE):
	status=0; \
	python3 scripts/lef_footprint.py --lef $(LEF_FOOTPRINT_TOP) --reference $(HANDOFF)/binner.lef --macro binner || status=1; \
	python3 scripts/lef_footprint.py --lef $(GRADE_BUILD)/handoff/bin_slice.lef --reference $(HANDOFF)/bin_slice.lef \
	  --macro bin_slice || status=1; \
	exit $$status

# the grade top's abstract with clk's pin one grid step east, which the
# comparison must refuse
lef-footprint-fault-$(GRADE):
	mkdir -p $(GRADE_BUILD)/faults
	python3 tests/faults/move_lef_pin.py --lef $(GRADE_BUILD)/handoff/binner.lef --pin clk \
	  --out $(GRADE_BUILD)/faults/binner_pin_moved.lef
	! $(MAKE) --no-print-directory lef-footprint-$(GRADE) LEF_FOOTPRINT_TOP=$(GRADE_BUILD)/faults/binner_pin_moved.lef \
	  > $(GRADE_BUILD)/faults/lef_footprint.log 2>&1
	grep "binner differs: pin clk: shapes differ" $(GRADE_BUILD)/faults/lef_footprint.log
	@echo "lef-footprint-fault: PASS, the comparison refuses the moved pin"

# the reset crossings ECO on the grade's routed top, in the grade's copy,
# which holds the alarm hold already
GRADE_CROSS := CROSS_ON=top CROSS_PATCHES=eco/reset_crossings.patch CROSS_NAME=$(GRADE)_reset_crossings \
  CROSS_BEFORE_RTL=rtl CROSS_SCAN_PLAN=tests/cases/scan_chains_top_$(GRADE)_reset_crossings.txt CROSS_CENSUS_HOLD=287
GRADE_CROSS_STAGES := cross-src cross-synth cross-route cross-sim cross-tests-observed cross-checks \
  handoff-cross handoff-check-cross
.PHONY: $(GRADE_CROSS_STAGES:%=%-$(GRADE)) signoff-cross-$(GRADE)
$(GRADE_CROSS_STAGES:%=%-$(GRADE)): %-$(GRADE): $(GRADE_SRC)
	$(call grade_make,$*,$(GRADE_CROSS))

signoff-cross-$(GRADE): cross-route-$(GRADE) cross-sim-$(GRADE)
	$(call signoff,signoff/binner_$(GRADE)_reset_crossings.toml,--out $(GRADE_BUILD)/signoff/binner_reset_crossings_full)

# the ECO's pictures, drawn in the copy and kept in the checkout's runs/
.PHONY: picture-cross-$(GRADE)
picture-cross-$(GRADE): $(GRADE_SRC)
	$(call grade_make,picture-cross,$(GRADE_CROSS))
	cp $(GRADE_ROOT)/runs/pictures/eco_$(GRADE)_reset_crossings_*.png runs/pictures/
