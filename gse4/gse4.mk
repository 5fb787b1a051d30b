# ============================================================================
# gse4.mk  Level gse4: release 1.0's RTL at four lanes on an outline of its own
# ============================================================================

# The level reads a copy of the sources whose package default is LANES = 4.
# Its synthesis, layout, views and bench are release 1.0's rules, run on the
# copy in a build folder of their own with the level's settings: 'make
# gse4-TARGET' makes TARGET there, such as gse4-synth, gse4-place or
# gse4-final.
GSE4_DIR      = $(BUILD)/gse4
GSE4_SRC      = $(GSE4_DIR)/src
GSE4_PATCH    = gse4/lanes.patch
GSE4_INPUTS   = $(sort $(wildcard rtl/*.sv)) design.json tb/gse_tb.f $(GSE4_PATCH)
GSE4_SETTINGS = flow/levels/gse4.tcl

.PHONY: gse4_src

gse4_src: $(GSE4_SRC)/patched

# Inputs by content, so that a touched file does not remake the copy
$(GSE4_DIR)/src_inputs.sum: $(GSE4_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(GSE4_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GSE4_SRC)/patched: $(GSE4_DIR)/src_inputs.sum
	rm -rf $(GSE4_SRC)
	mkdir -p $(GSE4_SRC)
	cp -r rtl $(GSE4_SRC)/
	patch --no-backup-if-mismatch -d $(GSE4_SRC) -p1 < $(GSE4_PATCH)
	grep -q '^  localparam int LANES           = 4;$$' $(GSE4_SRC)/rtl/gse_pkg.sv
	touch $@

# Sign-off runs from the repository root. The design description and the
# bench's file list name the copy's RTL, and the locked bench, the model and
# everything else as they stand.
$(GSE4_DIR)/design.json: design.json $(GSE4_SRC)/patched
	sed -e 's#"rtl/#"$(GSE4_SRC)/rtl/#' design.json > $@

$(GSE4_DIR)/gse_tb.f: tb/gse_tb.f $(GSE4_SRC)/patched
	sed -e 's#^rtl/#$(GSE4_SRC)/rtl/#' tb/gse_tb.f > $@

# ============================================================================
# Release 1.0's rules on the copy
# ============================================================================

# The layout's folders are exported, so the level names its own
GSE4_MAKE = $(MAKE) --no-print-directory BUILD=$(GSE4_DIR) \
  PNR_DIR=$(GSE4_DIR)/pnr FINAL_DIR=$(GSE4_DIR)/final VIEWS_DIR=$(GSE4_DIR)/views \
  NETLIST=$(GSE4_DIR)/synth/gse.v \
  LEVEL_SETTINGS=$(GSE4_SETTINGS) LEVEL_SOURCES=$(GSE4_SRC)/rtl \
  RTL_FILES="$(addprefix $(GSE4_SRC)/,$(RTL_FILES))" \
  SIM_LIST=$(GSE4_DIR)/gse_tb.f \
  XCHECK_SOURCES="$(patsubst rtl/%,$(GSE4_SRC)/rtl/%,$(XCHECK_SOURCES))" \
  SCAN_SOURCES="$(patsubst rtl/%,$(GSE4_SRC)/rtl/%,$(SCAN_SOURCES))" \
  COMMITTED_VIEWS_DIR=views_gse4 EQUIV_ROW=gse4_equiv_placed

gse4-%: $(GSE4_SRC)/patched $(GSE4_DIR)/design.json $(GSE4_DIR)/gse_tb.f
	$(GSE4_MAKE) $*

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF_GSE4 = signoff run signoff/gse4.toml -D build=$(BUILD) -j $(THREADS)

.PHONY: gse4_function_checks gse4_early_checks ci_gse4

# Lock, design, bench, coverage and mutants at four lanes, on the copy
gse4_function_checks: $(GSE4_DIR)/design.json
	$(SIGNOFF_GSE4) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/gse4_function

# Synthesis from the copy and the flow through detailed placement, then the
# early sign-off of that placement
gse4_early_checks: $(GSE4_DIR)/design.json
	$(MAKE) --no-print-directory gse4-place
	$(SIGNOFF_GSE4) --early $(GSE4_DIR)/pnr/5_detail_place.def --out $(SIGNOFF_OUT)/gse4_early

# The level's function checks, its synthesis and placement with the early
# sign-off, the floorplan check, the equivalence proof of the placed
# netlist, and the directed forwarding run against a stuck bit in each bank
ci_gse4: gse4_function_checks gse4_early_checks
	$(MAKE) --no-print-directory gse4-check_floorplan
	$(MAKE) --no-print-directory gse4-equivalence
	$(MAKE) --no-print-directory gse4-forward_bit24

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff_gse4 release_check_gse4

# The level's layout, GDS and views, the whole sign-off of both modes and
# the project's own checks on the routed layout
signoff_gse4: $(GSE4_DIR)/design.json
	$(MAKE) --no-print-directory gse4-final gse4-views
	$(SIGNOFF_GSE4) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gse4
	$(MAKE) --no-print-directory gse4-own_checks
	$(MAKE) --no-print-directory gse4_accumulate_loop_broken
	$(MAKE) --no-print-directory gse4-forward_bit24

release_check_gse4:
	$(SIGNOFF_GSE4) --release --out $(SIGNOFF_OUT)/release_gse4

# ============================================================================
# Pictures
# ============================================================================

.PHONY: gse4_images

# The routed layout beside release 1.0's, and the trial's placement in its
# run record
gse4_images:
	$(MAKE) --no-print-directory gse4-doc_image DOC_IMAGE=doc/gse4_layout.png
	$(MAKE) --no-print-directory gse4-doc_image DOC_IMAGE=runs/P8_placement.png \
	  DOC_IMAGE_DEF=$(GSE4_DIR)/pnr/5_detail_place.def

# ============================================================================
# Loop check on a bad input
# ============================================================================

# The accumulate loop check, with its select item, is seen to fail: with the
# core clock at 400 ps every bank's loop and select must miss. The routed
# layout is read as it stands, and its own report is left alone.
GSE4_LOOP_BROKEN = $(GSE4_DIR)/accumulate_loop_broken

.PHONY: gse4_accumulate_loop_broken
gse4_accumulate_loop_broken: $(GSE4_SRC)/patched
	mkdir -p $(GSE4_LOOP_BROKEN)
	sed 's/^create_clock -name core_clk -period 1000 /create_clock -name core_clk -period 400 /' \
	  constraints/gse_func.sdc > $(GSE4_LOOP_BROKEN)/func_400.sdc
	! cmp -s constraints/gse_func.sdc $(GSE4_LOOP_BROKEN)/func_400.sdc
	@if LEVEL_SETTINGS=$(GSE4_SETTINGS) LEVEL_SOURCES=$(GSE4_SRC)/rtl SDC_FILE=$(GSE4_LOOP_BROKEN)/func_400.sdc \
	     DESIGN_FILE=$(GSE4_DIR)/final/gse.def SPEF_FILE=$(GSE4_DIR)/final/gse_ss.spef \
	     LOOP_REPORT=$(GSE4_LOOP_BROKEN)/accumulate_loop.rpt THREADS=$(THREADS) \
	     $(OPENROAD) -no_splash -exit flow/accumulate_loop.tcl > $(GSE4_LOOP_BROKEN)/run.log 2>&1; then \
	  echo "the loop check passed with the core clock at 400 ps"; exit 1; \
	fi
	grep '^FAIL' $(GSE4_LOOP_BROKEN)/accumulate_loop.rpt | head -n 4
	test "$$(grep -c '^FAIL  slice [0-3] bank [01] select path misses' $(GSE4_LOOP_BROKEN)/accumulate_loop.rpt)" -eq 8
	test "$$(grep -c '^FAIL  slice [0-3] bank [01] loop path misses' $(GSE4_LOOP_BROKEN)/accumulate_loop.rpt)" -eq 8
	@echo "the loop check failed on every loop and select at 400 ps, as it must"
