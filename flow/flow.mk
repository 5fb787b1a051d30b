# ============================================================================
# flow.mk  Layout stages from floorplan to detailed placement
# ============================================================================

PNR_DIR  ?= $(BUILD)/pnr
NETLIST  ?= $(BUILD)/synth/gse.v
SDC_FILE ?= constraints/gse_func.sdc
OPENROAD ?= openroad

export PLATFORM PNR_DIR NETLIST SDC_FILE

FLOW_COMMON = flow/settings.tcl $(wildcard tools/pnr_hooks.tcl)

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# The stamp changes only when the netlist or constraints change in content,
# so a rewrite of the same netlist does not restart the layout.
$(PNR_DIR)/inputs.sum: $(NETLIST) $(SDC_FILE) FORCE
	@mkdir -p $(@D)
	@md5sum $(NETLIST) $(SDC_FILE) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: flow/floorplan.tcl $(FLOW_COMMON) $(PNR_DIR)/inputs.sum
	$(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan_swap.odb: flow/scan_swap.tcl $(FLOW_COMMON) $(PNR_DIR)/1_floorplan.odb
	$(PNR) -log $(PNR_DIR)/2_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/3_global_place.odb: flow/global_place.tcl $(FLOW_COMMON) $(PNR_DIR)/2_scan_swap.odb
	$(PNR) -log $(PNR_DIR)/3_global_place.log flow/global_place.tcl

$(PNR_DIR)/4_scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_COMMON) $(PNR_DIR)/3_global_place.odb
	$(PNR) -log $(PNR_DIR)/4_scan_stitch.log flow/scan_stitch.tcl

$(PNR_DIR)/5_detail_place.odb: flow/detail_place.tcl $(FLOW_COMMON) $(PNR_DIR)/4_scan_stitch.odb
	$(PNR) -log $(PNR_DIR)/5_detail_place.log flow/detail_place.tcl

.PHONY: floorplan scan_swap global_place scan_stitch detail_place place
floorplan:    $(PNR_DIR)/1_floorplan.odb
scan_swap:    $(PNR_DIR)/2_scan_swap.odb
global_place: $(PNR_DIR)/3_global_place.odb
scan_stitch:  $(PNR_DIR)/4_scan_stitch.odb
detail_place: $(PNR_DIR)/5_detail_place.odb
place:        detail_place

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

$(PNR_DIR)/layout.png: flow/layout_image.tcl $(PNR_DIR)/5_detail_place.odb
	LAYOUT_DEF=$(PNR_DIR)/5_detail_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/layout_image.tcl

PLACED_DEF    ?= $(PNR_DIR)/5_detail_place.def
FLOORPLAN_DEF ?= $(PNR_DIR)/2_scan_swap.def

.PHONY: layout_image check_floorplan
layout_image: $(PNR_DIR)/layout.png

# Reads the DEF files as they stand and builds nothing, so a missing layout
# fails here rather than being made anew.
check_floorplan:
	PLACED_DEF=$(PLACED_DEF) FLOORPLAN_DEF=$(FLOORPLAN_DEF) \
	  $(OPENROAD) -no_splash -exit flow/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Lane stage use
# ----------------------------------------------------------------------------

# Fails when a lane stage uses less than 70% of the period
.PHONY: stage_use
stage_use:
	DESIGN_FILE=$(PLACED_DEF) STAGE_USE_REPORT=$(PNR_DIR)/stage_use.rpt THREADS=$(THREADS) \
	  $(OPENROAD) -no_splash -exit flow/stage_use.tcl
