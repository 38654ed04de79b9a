-include tools/binner.mk

FLOW_HOME ?= /opt/orfs/flow
BINNER_BUILD = build/binner
BINNER_RESULTS = $(BINNER_BUILD)/flow/results/asap7/binner/base
BINNER_SDC ?= constraints/binner.sdc
BINNER_FLOW = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/binner/config.mk OPENROAD_EXE=$(BINNER_PNR) \
  SDC_FILE=$(CURDIR)/$(BINNER_SDC)

BINNER_RTL = $(filter-out rtl/droop_temp_sensor.sv,$(wildcard rtl/*.sv)) rtl/droop_temp_sensor.sv
SLICE_VIEWS ?= $(BINNER_BUILD)/placeholder
SENSOR_VIEWS ?= $(if $(wildcard macros/droop_temp_sensor.lef),macros,$(BINNER_BUILD)/placeholder)
BINNER_MACRO_LIBS = $(SLICE_VIEWS)/bin_slice.lib $(SENSOR_VIEWS)/droop_temp_sensor.lib

.PHONY: synth-top floorplan-top place-top report-top early-top checks-top picture-top

$(BINNER_BUILD)/placeholder/bin_slice.lef $(BINNER_BUILD)/placeholder/bin_slice.lib: flow/binner/placeholder_views.tcl
	tclsh flow/binner/placeholder_views.tcl $(BINNER_BUILD)/placeholder

# synthesis with the slices and the sensor as black boxes
$(BINNER_BUILD)/synth/binner.v: $(BINNER_RTL) $(BINNER_SDC) $(BINNER_MACRO_LIBS)
	mkdir -p $(@D)
	$(BINNER_SYNTH) $@ $(BINNER_SDC) "$(BINNER_MACRO_LIBS)" $(BINNER_RTL) > $(@D)/synth.log 2>&1 \
	  || (tail -20 $(@D)/synth.log; exit 1)
	grep -E '^(cells|registers|area|worst slack)' $(@D)/synth.log

synth-top: $(BINNER_BUILD)/synth/binner.v

floorplan-top: $(BINNER_BUILD)/synth/binner.v
	mkdir -p $(BINNER_RESULTS)
	cp $< $(BINNER_RESULTS)/1_2_yosys.v
	cp $(BINNER_SDC) $(BINNER_RESULTS)/1_2_yosys.sdc
	$(BINNER_FLOW) do-1_synth do-floorplan

place-top:
	$(BINNER_FLOW) do-place
	$(MAKE) -f flow/binner/binner.mk report-top

# placed timing at the slow corner, and the placed DEF for sign-off and pictures
report-top:
	BINNER_RESULTS=$(BINNER_RESULTS) BINNER_SDC=$(BINNER_SDC) \
	  LIB_FILES="$(shell $(BINNER_FLOW) print-LIB_FILES | sed -n 's/^LIB_FILES: //p')" \
	  $(BINNER_PNR_RUN) flow/binner/report_placed.tcl | tee $(BINNER_BUILD)/report_placed.log

checks-top:
	BINNER_DEF=$(BINNER_RESULTS)/3_place.def $(BINNER_PNR_RUN) flow/binner/check_floorplan.tcl

early-top:
	signoff run signoff/binner.toml --early $(BINNER_RESULTS)/3_place.def --out build/signoff_early_top

picture-top:
	QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -exit flow/binner/picture.tcl
