FLOW_HOME ?= /opt/orfs/flow
comma := ,
space := $(subst ,, )
ASAP7 := $(FLOW_HOME)/platforms/asap7
THREADS ?= 8

# programs
SYNTH_EXE := gatesyn
PNR_EXE := $(shell command -v laypnr)
VIEW_EXE := openroad
SIGNOFF_EXE := signoff
EQUIV_EXE := eqcheck

# cell libraries at the slow corner, by threshold voltage
VTS := L R SL
slow_libs = $(foreach vt,$(1),\
  $(ASAP7)/lib/NLDM/asap7sc7p5t_AO_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)VT_SS_nldm_220122.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_OA_$(vt)VT_SS_nldm_211120.lib.gz \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)VT_SS_nldm_220123.lib \
  $(ASAP7)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)VT_SS_nldm_211120.lib.gz)
cell_lefs = $(foreach vt,$(1),$(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# cells kept out of synthesis and repair: the platform's weak and delay cells,
# the scan flops and clock gates that only the scan swap and the RTL place,
# and DFFHQx4, which has no scan twin
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

# synthesis
# $(1) top, $(2) RTL files, $(3) SDC, $(4) output folder, $(5) macro LEFs,
# $(6) macro Liberty files
synthesize = mkdir -p $(4) && \
  SYNTH_TOP=$(1) SYNTH_RTL='$(2)' SYNTH_SDC=$(3) SYNTH_OUT=$(4) \
  SYNTH_LIBS='$(call slow_libs,$(VTS)) $(6)' \
  SYNTH_LEFS='$(ASAP7)/lef/asap7_tech_1x_201209.lef $(call cell_lefs,$(VTS)) $(5)' \
  SYNTH_DONT_USE='$(DONT_USE)' SYNTH_THREADS=$(THREADS) \
  $(SYNTH_EXE) tools/synth.tcl > $(4)/synth.log 2>&1

# the size and the clock estimate that synthesis printed
# $(1) output folder
synthesis_summary = grep -h "FLOW-040" $(1)/synth.log

# layout keeps the same cells out but for the kit's HB delay cells, which hold
# repair needs: a BUFx2 gives 11 to 14 ps at the fast corner
LAYOUT_DONT_USE := $(filter-out *xp*_ASAP7*,$(DONT_USE)) \
  A*xp*_ASAP7* HA*xp*_ASAP7* INV*xp*_ASAP7* MAJ*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7*

# layout: OpenROAD-flow-scripts run by the router in place of openroad
# $(1) level, $(2) stages
layout = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=flow/$(1)/config.mk WORK_HOME=build/$(1)/orfs \
  OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(THREADS) \
  DONT_USE_CELLS='$(LAYOUT_DONT_USE)' $(2)

# clock tree options: the router's tree builder spends skew on late paths
# unless its skew is bounded, which took port registers 30 to 47 ps off the
# mean clock arrival; with no skew on purpose, repair keeps the tree as built
# $(1) buffer cells
clock_tree_args = -buf_list $(1) -max_skew 0

# a tree balanced to a skew limit, still with no skew on purpose: any limit
# above zero makes the builder balance its branches, those behind clock
# gates included, and size its buffers from the list; at the top the limits
# 12, 15 and 20 ps built the same tree of clk, 18 ps of skew at placement,
# where -max_skew 0 and BUFx12f alone left 93 ps
# $(1) buffer cells, $(2) skew limit
balanced_tree_args = -buf_list {$(1)} -max_skew $(2) -may_skew 0 $(3)

# a script in a plain session of the router
# $(1) script, $(2) log
pnr_script = $(PNR_EXE) -no_init -threads $(THREADS) -exit $(1) > $(2) 2>&1

# layout pictures, in OpenROAD's own viewer
# $(1) script, $(2) log
view_script = QT_QPA_PLATFORM=offscreen $(VIEW_EXE) -no_init -exit $(1) > $(2) 2>&1

# sign-off; SIGNOFF_RELEASE=--release judges by the release bars
# $(1) configuration, $(2) further options
signoff = $(SIGNOFF_EXE) run $(1) $(if $(SIGNOFF_JOBS),-j $(SIGNOFF_JOBS)) $(SIGNOFF_RELEASE) $(2)

# a script in a plain session of OpenROAD
# $(1) script, $(2) log
open_script = $(VIEW_EXE) -no_init -exit $(1) > $(2) 2>&1

# equivalence of a placed netlist with the RTL, with scan_en held at 0 and the
# scan outputs left out of both; eqcheck refuses paths through the build
# link and inputs in its own folder, so it runs in the real folder with its
# inputs one below
# $(1) top, $(2) RTL files, $(3) netlist, $(4) synthesis stages, $(5) folder,
# $(6) macro Liberty files
equivalence = rm -rf $(5) && mkdir -p $(5)/in && cp -r $(4) $(5)/in/stages && \
  $(SYNTH_EXE) ref --top $(1) $(foreach lib,$(call slow_libs,$(VTS)) $(6),--lib $(lib)) \
    --remove-port scan_out -o $(5)/in/ref.v --findings $(5)/in/findings.txt $(2) > $(5)/ref.log 2>&1 && \
  python3 tools/drop_outputs.py $(3) $(5)/in/net.v scan_out && \
  { echo "input_paths:"; \
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
    echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
    echo "verilog_design1_top: '$(1)'"; \
    echo "verilog_design2_top: '$(1)'"; \
    echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(foreach lib,$(call slow_libs,$(VTS)) $(6),'$(lib)')))]"; \
    echo "mode: replace"; \
    echo "golden_x: free"; \
    echo "coarse_cells: true"; \
    echo "clock: ['clk']"; \
    echo "constants: {scan_en: 0}"; \
    echo "hints: ['in/stages']"; \
    echo "budget_wall_s: 900"; } > $(5)/job.yaml && \
  cd $$(realpath $(5)) && $(EQUIV_EXE) --config job.yaml > eqcheck.log 2>&1

# the verdict of an equivalence run
# $(1) folder
equivalence_verdict = grep -h "Verdict" $(1)/eqcheck.log
