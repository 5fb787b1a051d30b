# ============================================================================
# rev1.mk  Release 1.1 layout, a metal-only change of release 1.0
# ============================================================================

REV1_DIR   ?= $(BUILD)/rev1
REV1_PNR    = $(REV1_DIR)/pnr
REV1_FINAL  = $(REV1_DIR)/final
REV1_VIEWS  = $(REV1_DIR)/views

# The change takes release 1.0's routed database, which the flow rebuilds
# from the unpatched sources, and its own settings, so that nothing of it
# reruns a stage of release 1.0.
REV1_START = $(PNR_DIR)/9_eco.odb $(FINAL_DIR)/gse.def $(FINAL_DIR)/gse_ss.spef

$(REV1_PNR)/inputs.sum: eco/rev1_layout.tcl eco/rev1_settings.tcl $(FLOW_COMMON) $(REV1_START) FORCE
	@mkdir -p $(@D)
	@md5sum eco/rev1_layout.tcl eco/rev1_settings.tcl $(FLOW_COMMON) $(FINAL_DIR)/gse.def \
	  $(FINAL_DIR)/gse_ss.spef | sed 's| .*/| |' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------

$(REV1_PNR)/9_eco.odb: $(REV1_PNR)/inputs.sum
	PNR_DIR=$(REV1_PNR) REV1_START_DB=$(PNR_DIR)/9_eco.odb REV1_START_DEF=$(FINAL_DIR)/gse.def \
	  REV1_START_SPEF=$(FINAL_DIR)/gse_ss.spef \
	  $(PNR) -log $(REV1_PNR)/9_eco.log eco/rev1_layout.tcl

.PHONY: rev1_layout
rev1_layout: $(REV1_PNR)/9_eco.odb

# ----------------------------------------------------------------------------
# Final layout and views, as for release 1.0
# ----------------------------------------------------------------------------

REV1_LAYOUT = $(REV1_FINAL)/gse.def $(REV1_FINAL)/gse.v $(REV1_FINAL)/gse.lef \
              $(REV1_FINAL)/gse_ss.spef $(REV1_FINAL)/gse_ff.spef

$(REV1_LAYOUT) &: $(PNR_DIR)/script_final.sum $(REV1_PNR)/9_eco.odb
	mkdir -p $(REV1_FINAL)
	PNR_DIR=$(REV1_PNR) FINAL_DIR=$(REV1_FINAL) $(PNR) -log $(REV1_FINAL)/final.log flow/final.tcl

$(REV1_FINAL)/gse.gds: $(PNR_DIR)/script_gds_merge.sum $(REV1_FINAL)/gse.def
	$(PYTHON_EXE) flow/gds_merge.py --def $(REV1_FINAL)/gse.def \
	  --lyt $(PLATFORM)/KLayout/asap7.lyt $(addprefix --lef ,$(KIT_LEFS)) \
	  $(addprefix --gds ,$(KIT_GDS)) --allow-empty 'fake.*' --out $@

# One corner a session, from release 1.0's model constraints. Both targets
# of the pattern come from one run.
$(REV1_FINAL)/gse_%.lib $(REV1_FINAL)/gse_%_arrival.txt: $(PNR_DIR)/script_timing_view.sum \
    $(FINAL_DIR)/gse_model.sdc $(REV1_FINAL)/gse_%.spef
	PNR_DIR=$(REV1_PNR) VIEW_CORNER=$(if $(filter ss,$*),slow,fast) VIEW_SPEF=$(REV1_FINAL)/gse_$*.spef \
	  VIEW_SDC=$(FINAL_DIR)/gse_model.sdc VIEW_LIB=$(REV1_FINAL)/gse_$*.lib \
	  VIEW_ARRIVAL=$(REV1_FINAL)/gse_$*_arrival.txt \
	  $(PNR) -log $(REV1_FINAL)/gse_$*.log flow/timing_view.tcl

$(REV1_FINAL)/gse_func.sdc $(REV1_FINAL)/gse_shift.sdc: $(REV1_FINAL)/gse_%.sdc: constraints/gse_%.sdc \
    $(PNR_DIR)/script_timing_view.sum $(REV1_FINAL)/gse_ss.spef
	PNR_DIR=$(REV1_PNR) VIEW_CORNER=slow VIEW_SPEF=$(REV1_FINAL)/gse_ss.spef VIEW_SDC=$< VIEW_SDC_OUT=$@ \
	  $(PNR) -log $(REV1_FINAL)/gse_$*_sdc.log flow/timing_view.tcl

REV1_FINAL_VIEWS = $(REV1_LAYOUT) $(REV1_FINAL)/gse.gds $(REV1_FINAL)/gse_ss.lib $(REV1_FINAL)/gse_ff.lib \
                   $(REV1_FINAL)/gse_ss_arrival.txt $(REV1_FINAL)/gse_ff_arrival.txt \
                   $(REV1_FINAL)/gse_func.sdc $(REV1_FINAL)/gse_shift.sdc

.PHONY: rev1_final
rev1_final: $(REV1_FINAL_VIEWS)

# ----------------------------------------------------------------------------
# Hand-off folder
# ----------------------------------------------------------------------------

# The abstract is written as release 1.0's, which it must equal. The timing
# models and clock arrivals are committed under views_rev1/ by
# 'make update_views_rev1', apart from release 1.0's.
REV1_VIEW_FILES = $(addprefix $(REV1_VIEWS)/,gse.lef gse_ss.lib gse_ff.lib $(LINKED_VIEWS))

$(REV1_VIEWS)/gse.lef: flow/finish_view.py $(REV1_FINAL)/gse.lef
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lef \
	  --source "the routed layout of the gse block; obstructions on M1 to M7" \
	  $(REV1_FINAL)/gse.lef $@

$(REV1_VIEWS)/gse_ss.lib: flow/finish_view.py $(REV1_FINAL)/gse_ss.lib
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lib \
	  --source "the routed layout of release 1.1 of the gse block at SS, 0.63 V, 100 C, with its extracted parasitics, in a session of its own, under the functional constraints without the driving cell and constraints/gse_model.sdc" \
	  $(REV1_FINAL)/gse_ss.lib $@

$(REV1_VIEWS)/gse_ff.lib: flow/finish_view.py $(REV1_FINAL)/gse_ff.lib
	@mkdir -p $(@D)
	$(PYTHON_EXE) flow/finish_view.py --kind lib \
	  --source "the routed layout of release 1.1 of the gse block at FF, 0.77 V, 0 C, with its extracted parasitics, in a session of its own, under the functional constraints without the driving cell and constraints/gse_model.sdc" \
	  $(REV1_FINAL)/gse_ff.lib $@

$(addprefix $(REV1_VIEWS)/,$(LINKED_VIEWS)): $(REV1_VIEWS)/%: $(REV1_FINAL)/%
	@mkdir -p $(@D)
	ln -f $< $@ 2>/dev/null || cp $< $@

.PHONY: rev1_views update_views_rev1 check_views_rev1
rev1_views: $(REV1_VIEW_FILES)

update_views_rev1: $(REV1_VIEW_FILES)
	mkdir -p views_rev1
	cp $(addprefix $(REV1_VIEWS)/,$(COMMITTED_VIEWS)) views_rev1/

# The committed views of release 1.1, read as integration reads them
check_views_rev1:
	$(MAKE) check_views CHECK_VIEWS=views_rev1 CHECK_VIEWS_WORK=$(REV1_DIR)/check_views

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

# The south-west corner of release 1.1 with only the touched nets wired
.PHONY: rev1_image
rev1_image: $(REV1_FINAL)/gse.def
	LAYOUT_DEF=$(REV1_FINAL)/gse.def LAYOUT_IMAGE=doc/rev1_change.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_splash -exit eco/rev1_image.tcl
