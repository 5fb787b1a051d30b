# ============================================================================
# Makefile  Build, check and hand-off targets of the gse block
# ============================================================================

BUILD   ?= build
PLATFORM = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: all
all: place

include flow/flow.mk
