# ============================================================================
# Makefile  Build, check and hand-off targets of the gse block
# ============================================================================

BUILD   ?= build
PLATFORM = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: all
all: place

# A recipe that fails leaves no target behind
.DELETE_ON_ERROR:

include tools/synth.mk
include flow/flow.mk
include tools/equiv.mk
-include tools/sim.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*
