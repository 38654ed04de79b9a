# programs for the top level's flow targets in flow/binner/binner.mk
BINNER_SYNTH ?= PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SYNTH_THREADS=4 gatesyn tools/synth_binner.tcl
BINNER_PNR ?= /usr/local/bin/laypnr
BINNER_PNR_RUN ?= $(BINNER_PNR) -threads 4 -exit -no_splash
