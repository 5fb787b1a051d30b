# ============================================================================
# flow.mk  Layout stages, pictures, checks and hand-off views
# ============================================================================

PNR_DIR    ?= $(BUILD)/pnr
FINAL_DIR  ?= $(BUILD)/final
NETLIST    ?= $(BUILD)/synth/gse.v
SDC_FILE   ?= constraints/gse_func.sdc
OPENROAD   ?= openroad
PYTHON_EXE ?= python3

# The level's outline, RTL package, spare grid and chain plan
LEVEL_SETTINGS ?= flow/levels/gse.tcl

export PLATFORM PNR_DIR FINAL_DIR NETLIST SDC_FILE LEVEL_SETTINGS

FLOW_COMMON = flow/settings.tcl $(LEVEL_SETTINGS) $(wildcard tools/pnr_hooks.tcl)

# ----------------------------------------------------------------------------
# Inputs by content
# ----------------------------------------------------------------------------

# The stamp changes only when the netlist or constraints change in content,
# so a rewrite of the same netlist, or a build folder that was copied, does
# not restart the layout.
$(PNR_DIR)/inputs.sum: $(NETLIST) $(SDC_FILE) FORCE
	@mkdir -p $(@D)
	@cat $(NETLIST) $(SDC_FILE) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Each script's stamp likewise follows its content, the settings' and that
# of the scripts it sources
STAGE_PARTS_detail_place = flow/spare_cells.tcl
STAGE_PARTS_cts          = flow/sram_gates.tcl

$(PNR_DIR)/script_%.sum: FORCE
	@mkdir -p $(@D)
	@md5sum $(wildcard flow/$*.tcl flow/$*.py) $(STAGE_PARTS_$*) $(FLOW_COMMON) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------

$(PNR_DIR)/1_floorplan.odb: $(PNR_DIR)/script_floorplan.sum $(PNR_DIR)/inputs.sum
	$(PNR) -log $(PNR_DIR)/1_floorplan.log flow/floorplan.tcl

$(PNR_DIR)/2_scan_swap.odb: $(PNR_DIR)/script_scan_swap.sum $(PNR_DIR)/1_floorplan.odb
	$(PNR) -log $(PNR_DIR)/2_scan_swap.log flow/scan_swap.tcl

$(PNR_DIR)/3_global_place.odb: $(PNR_DIR)/script_global_place.sum $(PNR_DIR)/2_scan_swap.odb
	$(PNR) -log $(PNR_DIR)/3_global_place.log flow/global_place.tcl

$(PNR_DIR)/4_scan_stitch.odb: $(PNR_DIR)/script_scan_stitch.sum $(PNR_DIR)/3_global_place.odb
	$(PNR) -log $(PNR_DIR)/4_scan_stitch.log flow/scan_stitch.tcl

$(PNR_DIR)/5_detail_place.odb: $(PNR_DIR)/script_detail_place.sum $(PNR_DIR)/4_scan_stitch.odb
	$(PNR) -log $(PNR_DIR)/5_detail_place.log flow/detail_place.tcl

$(PNR_DIR)/6_cts.odb: $(PNR_DIR)/script_cts.sum $(PNR_DIR)/5_detail_place.odb
	$(PNR) -log $(PNR_DIR)/6_cts.log flow/cts.tcl

$(PNR_DIR)/7_global_route.odb: $(PNR_DIR)/script_global_route.sum $(PNR_DIR)/6_cts.odb
	$(PNR) -log $(PNR_DIR)/7_global_route.log flow/global_route.tcl

$(PNR_DIR)/8_route.odb: $(PNR_DIR)/script_route.sum $(PNR_DIR)/7_global_route.odb
	$(PNR) -log $(PNR_DIR)/8_route.log flow/route.tcl

$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/script_eco.sum $(PNR_DIR)/8_route.odb
	$(PNR) -log $(PNR_DIR)/9_eco.log flow/eco.tcl

.PHONY: floorplan scan_swap global_place scan_stitch detail_place place
.PHONY: cts global_route route eco
floorplan:    $(PNR_DIR)/1_floorplan.odb
scan_swap:    $(PNR_DIR)/2_scan_swap.odb
global_place: $(PNR_DIR)/3_global_place.odb
scan_stitch:  $(PNR_DIR)/4_scan_stitch.odb
detail_place: $(PNR_DIR)/5_detail_place.odb
place:        detail_place
cts:          $(PNR_DIR)/6_cts.odb
global_route: $(PNR_DIR)/7_global_route.odb
route:        $(PNR_DIR)/8_route.odb
eco:          $(PNR_DIR)/9_eco.odb

# ----------------------------------------------------------------------------
# Clock report
# ----------------------------------------------------------------------------

# Skew, insertion delay and the SRAM clock lead, on the tree with placement
# estimates, or with CLOCK_DB=$(PNR_DIR)/9_eco.odb CLOCK_SPEF=$(PNR_DIR)/9_eco.spef
# on the routed design
CLOCK_DB   ?= $(PNR_DIR)/6_cts.odb
CLOCK_SPEF ?=

.PHONY: clock_report
clock_report: flow/clock_report.tcl $(CLOCK_DB)
	DESIGN_DB=$(CLOCK_DB) DESIGN_SPEF=$(CLOCK_SPEF) $(PNR) flow/clock_report.tcl > $(PNR_DIR)/clock.rpt.new
	mv $(PNR_DIR)/clock.rpt.new $(PNR_DIR)/clock.rpt
	cat $(PNR_DIR)/clock.rpt

# ----------------------------------------------------------------------------
# Reset tree, loops and transport paths
# ----------------------------------------------------------------------------

# The worst path of each class that the floorplan budgets name, on global
# routes of the stage given (the global route stage by default)
TRANSPORT_DB ?= $(PNR_DIR)/7_global_route.odb

.PHONY: transport_paths
transport_paths: flow/transport_paths.tcl
	DESIGN_DB=$(TRANSPORT_DB) TRANSPORT_ROUTE=1 TRANSPORT_REPORT=$(PNR_DIR)/transport.rpt \
	  $(PNR) -log $(PNR_DIR)/transport.log flow/transport_paths.tcl

# Setup slack at SS and hold slack at SS and FF by path class (lane stages,
# transport, reduction, banks, SRAM pins, reset, port groups), on global
# routes of the stage given, with CLASS_PLACED=1 on placement estimates and
# ideal clocks, or with CLASS_SPEF on the routed stage's parasitics
CLASS_DB     ?= $(PNR_DIR)/7_global_route.odb
CLASS_REPORT ?= $(PNR_DIR)/path_classes.rpt

.PHONY: path_classes
path_classes: flow/path_classes.tcl
	DESIGN_DB=$(CLASS_DB) CLASS_REPORT=$(CLASS_REPORT) CLASS_PLACED=$(CLASS_PLACED) CLASS_SPEF=$(CLASS_SPEF) \
	  $(PNR) -log $(basename $(CLASS_REPORT)).log flow/path_classes.tcl

# ----------------------------------------------------------------------------
# Picture and floorplan check
# ----------------------------------------------------------------------------

$(PNR_DIR)/layout.png: flow/layout_image.tcl $(PNR_DIR)/5_detail_place.odb
	LAYOUT_DEF=$(PNR_DIR)/5_detail_place.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/layout_image.tcl

PLACED_DEF    ?= $(PNR_DIR)/5_detail_place.def
FLOORPLAN_DEF ?= $(PNR_DIR)/2_scan_swap.def

$(FINAL_DIR)/layout.png: flow/layout_image.tcl $(FINAL_DIR)/gse.def
	LAYOUT_DEF=$(FINAL_DIR)/gse.def LAYOUT_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/layout_image.tcl

.PHONY: layout_image final_image check_floorplan
layout_image: $(PNR_DIR)/layout.png
final_image:  $(FINAL_DIR)/layout.png

# The README's picture, from the final layout, or DOC_IMAGE from the DEF
# that DOC_IMAGE_DEF names
DOC_IMAGE     ?= doc/layout.png
DOC_IMAGE_DEF ?= $(FINAL_DIR)/gse.def

.PHONY: doc_image
doc_image: $(DOC_IMAGE_DEF)
	LAYOUT_DEF=$(DOC_IMAGE_DEF) LAYOUT_IMAGE=$(DOC_IMAGE) LAYOUT_WIDTH=800 QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit flow/layout_image.tcl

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

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

KIT_LEFS    = $(PLATFORM)/lef/asap7_tech_1x_201209.lef \
              $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
              $(PLATFORM)/lef/fakeregfile_128x64.lef
KIT_GDS     = $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

FINAL_LAYOUT = $(FINAL_DIR)/gse.def $(FINAL_DIR)/gse.v $(FINAL_DIR)/gse.lef \
               $(FINAL_DIR)/gse_ss.spef $(FINAL_DIR)/gse_ff.spef

# One session writes the layout views, so they come from one database.
$(FINAL_LAYOUT) &: $(PNR_DIR)/script_final.sum $(PNR_DIR)/9_eco.odb
	mkdir -p $(FINAL_DIR)
	$(PNR) -log $(FINAL_DIR)/final.log flow/final.tcl

# The SRAM has no layout, so its cell stays empty for integration to fill.
$(FINAL_DIR)/gse.gds: $(PNR_DIR)/script_gds_merge.sum $(FINAL_DIR)/gse.def
	$(PYTHON_EXE) flow/gds_merge.py --def $(FINAL_DIR)/gse.def \
	  --lyt $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake.*' --out $@

# Timing models come from constraints without the driving cell, which would
# otherwise be counted into every arc, and with the additions that give every
# input that reaches a register its arcs.
$(FINAL_DIR)/gse_model.sdc: $(SDC_FILE) constraints/gse_model.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $(SDC_FILE) > $@
	cat constraints/gse_model.sdc >> $@

# One corner a session, or the model takes the other corner's delays. Each
# session also writes the mean clock arrival at the registers for its corner.
$(FINAL_DIR)/gse_ss.lib $(FINAL_DIR)/gse_ss_arrival.txt &: $(PNR_DIR)/script_timing_view.sum \
    $(FINAL_DIR)/gse_model.sdc $(FINAL_DIR)/gse_ss.spef
	VIEW_CORNER=slow VIEW_SPEF=$(FINAL_DIR)/gse_ss.spef VIEW_SDC=$(FINAL_DIR)/gse_model.sdc \
	  VIEW_LIB=$(FINAL_DIR)/gse_ss.lib VIEW_ARRIVAL=$(FINAL_DIR)/gse_ss_arrival.txt \
	  $(PNR) -log $(FINAL_DIR)/gse_ss.log flow/timing_view.tcl

$(FINAL_DIR)/gse_ff.lib $(FINAL_DIR)/gse_ff_arrival.txt &: $(PNR_DIR)/script_timing_view.sum \
    $(FINAL_DIR)/gse_model.sdc $(FINAL_DIR)/gse_ff.spef
	VIEW_CORNER=fast VIEW_SPEF=$(FINAL_DIR)/gse_ff.spef VIEW_SDC=$(FINAL_DIR)/gse_model.sdc \
	  VIEW_LIB=$(FINAL_DIR)/gse_ff.lib VIEW_ARRIVAL=$(FINAL_DIR)/gse_ff_arrival.txt \
	  $(PNR) -log $(FINAL_DIR)/gse_ff.log flow/timing_view.tcl

# Constraints of each mode as the final layout resolves them. A level may
# give the functional mode constraints of its own.
SHIFT_SDC_FILE ?= constraints/gse_shift.sdc

define mode_sdc
$(FINAL_DIR)/gse_$(1).sdc: $(2) $(PNR_DIR)/script_timing_view.sum $(FINAL_DIR)/gse_ss.spef
	VIEW_CORNER=slow VIEW_SPEF=$(FINAL_DIR)/gse_ss.spef VIEW_SDC=$$< VIEW_SDC_OUT=$$@ \
	  $(PNR) -log $(FINAL_DIR)/gse_$(1)_sdc.log flow/timing_view.tcl
endef

$(eval $(call mode_sdc,func,$(SDC_FILE)))
$(eval $(call mode_sdc,shift,$(SHIFT_SDC_FILE)))

FINAL_VIEWS = $(FINAL_LAYOUT) $(FINAL_DIR)/gse.gds $(FINAL_DIR)/gse_ss.lib $(FINAL_DIR)/gse_ff.lib \
              $(FINAL_DIR)/gse_ss_arrival.txt $(FINAL_DIR)/gse_ff_arrival.txt \
              $(FINAL_DIR)/gse_func.sdc $(FINAL_DIR)/gse_shift.sdc

.PHONY: final
final: $(FINAL_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# 'make views' gathers every hand-off view of the final layout into one
# folder. The abstract and the two timing models get a header of their own
# (and the abstract its obstructions on M1 to M7 only); they and the clock
# arrivals are committed under views/ by 'make update_views', and the sign-off
# run compares the committed copies with the ones in this folder.
VIEWS_DIR       ?= $(BUILD)/views
COMMITTED_VIEWS  = gse.lef gse_ss.lib gse_ff.lib gse_ss_arrival.txt gse_ff_arrival.txt
LINKED_VIEWS     = gse.gds gse.v gse_ss.spef gse_ff.spef gse_func.sdc gse_shift.sdc \
                   gse_ss_arrival.txt gse_ff_arrival.txt
VIEW_FILES       = $(addprefix $(VIEWS_DIR)/,gse.lef gse_ss.lib gse_ff.lib $(LINKED_VIEWS))

$(VIEWS_DIR)/gse.lef: flow/finish_view.py $(FINAL_DIR)/gse.lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lef \
	  --source "the routed layout of the gse block; obstructions on M1 to M7" \
	  $(FINAL_DIR)/gse.lef $@

$(VIEWS_DIR)/gse_ss.lib: flow/finish_view.py $(FINAL_DIR)/gse_ss.lib
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lib \
	  --source "the routed layout of the gse block at SS, 0.63 V, 100 C, with its extracted parasitics, in a session of its own, under the functional constraints without the driving cell and constraints/gse_model.sdc" \
	  $(FINAL_DIR)/gse_ss.lib $@

$(VIEWS_DIR)/gse_ff.lib: flow/finish_view.py $(FINAL_DIR)/gse_ff.lib
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lib \
	  --source "the routed layout of the gse block at FF, 0.77 V, 0 C, with its extracted parasitics, in a session of its own, under the functional constraints without the driving cell and constraints/gse_model.sdc" \
	  $(FINAL_DIR)/gse_ff.lib $@

# The large views are the final layout's own files, linked in place
$(addprefix $(VIEWS_DIR)/,$(LINKED_VIEWS)): $(VIEWS_DIR)/%: $(FINAL_DIR)/%
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

.PHONY: views update_views check_views check_views_built check_views_broken
views: $(VIEW_FILES)

COMMITTED_VIEWS_DIR ?= views

update_views: $(VIEW_FILES)
	mkdir -p $(COMMITTED_VIEWS_DIR)
	cp $(addprefix $(VIEWS_DIR)/,$(COMMITTED_VIEWS)) $(COMMITTED_VIEWS_DIR)/

# The abstract and both timing models read as one instance of a small top,
# as integration reads them: pins against their sides and layers, and each
# port group's arcs against the port budgets. CHECK_VIEWS names the folder,
# the committed views by default.
CHECK_VIEWS ?= $(COMMITTED_VIEWS_DIR)
CHECK_VIEWS_WORK ?= $(BUILD)/check_views

check_views:
	@mkdir -p $(CHECK_VIEWS_WORK)
	VIEWS_DIR=$(CHECK_VIEWS) VIEWS_WORK=$(CHECK_VIEWS_WORK) \
	  $(PNR) flow/check_views.tcl

check_views_built: $(VIEW_FILES)
	$(MAKE) check_views CHECK_VIEWS=$(VIEWS_DIR)

# The check is seen to fail on a damaged copy of the views: the FF timing
# model without the arcs of one input (which a session with both models
# would fill with the SS delays), and an abstract with one pin on M3. Each
# must fail on its own item, and this target passes only if both do.
BROKEN_VIEWS = $(BUILD)/check_views_broken

check_views_broken:
	@mkdir -p $(BROKEN_VIEWS)
	$(PYTHON_EXE) tests/views/damage.py --kind arc --model ff --pin particle_valid $(CHECK_VIEWS) $(BROKEN_VIEWS)/arc
	$(PYTHON_EXE) tests/views/damage.py --kind layer --pin hsel --layer M3 $(CHECK_VIEWS) $(BROKEN_VIEWS)/layer
	@for case in arc layer; do \
	  if $(MAKE) --no-print-directory check_views CHECK_VIEWS=$(BROKEN_VIEWS)/$$case \
	       CHECK_VIEWS_WORK=$(BROKEN_VIEWS)/$$case.work > $(BROKEN_VIEWS)/$$case.log 2>&1; then \
	    echo "views check passed on the damaged $$case copy"; exit 1; \
	  fi; \
	  grep '^FAIL' $(BROKEN_VIEWS)/$$case.log; \
	done
	@grep -q '^FAIL  model gse_ff .*particle_valid setup to core_clk' $(BROKEN_VIEWS)/arc.log
	@! grep -q '^FAIL  \(pin\|supply\|south\|west\|obstr\|model gse_ss\)' $(BROKEN_VIEWS)/arc.log
	@grep -q '^FAIL  pin sides and layers .*hsel is on M3' $(BROKEN_VIEWS)/layer.log
	@test "$$(grep -c '^FAIL' $(BROKEN_VIEWS)/layer.log)" = 1
	@echo "views check failed on each damaged copy, as it must"

# ----------------------------------------------------------------------------
# Cells by unit
# ----------------------------------------------------------------------------

# Cells and area of the lanes, the banks and the rest in the synthesized
# netlist
.PHONY: cell_share
cell_share: flow/cell_share.py $(NETLIST)
	$(PYTHON_EXE) flow/cell_share.py $(NETLIST) $(dir $(NETLIST))cell_usage.rpt | tee $(dir $(NETLIST))cell_share.rpt
