# ============================================================================
# gse4_lp.mk  Level gse4_lp: level gse4 with each SRAM clock pin gated
# ============================================================================

# The level reads a copy of the sources at four lanes, as level gse4 does,
# with gse4_lp/sram_gates.patch on top, which puts each SRAM clock pin
# behind a clock gate of its own. Release 1.0's rules run on the copy in a
# build folder of their own with the level's settings: 'make
# gse4_lp-TARGET' makes TARGET there, such as gse4_lp-synth or
# gse4_lp-final.
GSE4LP_DIR      = $(BUILD)/gse4_lp
GSE4LP_SRC      = $(GSE4LP_DIR)/src
GSE4LP_PATCHES  = $(GSE4_PATCH) gse4_lp/sram_gates.patch
GSE4LP_INPUTS   = $(sort $(wildcard rtl/*.sv)) design.json tb/gse_tb.f $(GSE4LP_PATCHES)
GSE4LP_SETTINGS = flow/levels/gse4_lp.tcl

.PHONY: gse4_lp_src

gse4_lp_src: $(GSE4LP_SRC)/patched

# Inputs by content, so that a touched file does not remake the copy
$(GSE4LP_DIR)/src_inputs.sum: $(GSE4LP_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(GSE4LP_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GSE4LP_SRC)/patched: $(GSE4LP_DIR)/src_inputs.sum
	rm -rf $(GSE4LP_SRC)
	mkdir -p $(GSE4LP_SRC)
	cp -r rtl $(GSE4LP_SRC)/
	for patch in $(GSE4LP_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(GSE4LP_SRC) -p1 < $$patch || exit 1; \
	done
	grep -q '^  localparam int LANES           = 4;$$' $(GSE4LP_SRC)/rtl/gse_pkg.sv
	test "$$(grep -c '^  gse_clock_gate u_\(read\|write\)_gate ($$' $(GSE4LP_SRC)/rtl/gse_sram.sv)" -eq 2
	touch $@

# Sign-off runs from the repository root. The design description and the
# bench's file list name the copy's RTL, and the locked bench, the model and
# everything else as they stand.
$(GSE4LP_DIR)/design.json: design.json $(GSE4LP_SRC)/patched
	sed -e 's#"rtl/#"$(GSE4LP_SRC)/rtl/#' design.json > $@

$(GSE4LP_DIR)/gse_tb.f: tb/gse_tb.f $(GSE4LP_SRC)/patched
	sed -e 's#^rtl/#$(GSE4LP_SRC)/rtl/#' tb/gse_tb.f > $@

# ============================================================================
# Release 1.0's rules on the copy
# ============================================================================

# The layout's folders are exported, so the level names its own
GSE4LP_MAKE = $(MAKE) --no-print-directory BUILD=$(GSE4LP_DIR) \
  PNR_DIR=$(GSE4LP_DIR)/pnr FINAL_DIR=$(GSE4LP_DIR)/final VIEWS_DIR=$(GSE4LP_DIR)/views \
  NETLIST=$(GSE4LP_DIR)/synth/gse.v \
  LEVEL_SETTINGS=$(GSE4LP_SETTINGS) LEVEL_SOURCES=$(GSE4LP_SRC)/rtl \
  RTL_FILES="$(addprefix $(GSE4LP_SRC)/,$(RTL_FILES))" \
  SIM_LIST=$(GSE4LP_DIR)/gse_tb.f \
  XCHECK_SOURCES="$(patsubst rtl/%,$(GSE4LP_SRC)/rtl/%,$(XCHECK_SOURCES))" \
  SCAN_SOURCES="$(patsubst rtl/%,$(GSE4LP_SRC)/rtl/%,$(SCAN_SOURCES))" \
  COMMITTED_VIEWS_DIR=views_gse4_lp EQUIV_ROW=gse4_lp_equiv_placed

gse4_lp-%: $(GSE4LP_SRC)/patched $(GSE4LP_DIR)/design.json $(GSE4LP_DIR)/gse_tb.f
	$(GSE4LP_MAKE) $*

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF_GSE4LP = signoff run signoff/gse4_lp.toml -D build=$(BUILD) -j $(THREADS)

.PHONY: gse4_lp_function_checks gse4_lp_early_checks ci_gse4_lp

# Lock, design, bench, coverage and mutants on the copy, with level gse4's
# extra benches
gse4_lp_function_checks: $(GSE4LP_DIR)/design.json
	$(SIGNOFF_GSE4LP) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/gse4_lp_function

# Synthesis from the copy and the flow through detailed placement, then the
# early sign-off of that placement
gse4_lp_early_checks: $(GSE4LP_DIR)/design.json
	$(MAKE) --no-print-directory gse4_lp-place
	$(SIGNOFF_GSE4LP) --early $(GSE4LP_DIR)/pnr/5_detail_place.def --out $(SIGNOFF_OUT)/gse4_lp_early

# The level's function checks, the runs with mistimed SRAM clock gates, the
# SRAM access counts of the workload run, its synthesis and placement with
# the early sign-off, the floorplan check and the equivalence proof of the
# placed netlist
ci_gse4_lp: gse4_lp_function_checks gse4_lp-sram_gate_timing gse4_lp-sram_access_counts gse4_lp_early_checks
	$(MAKE) --no-print-directory gse4_lp-check_floorplan
	$(MAKE) --no-print-directory gse4_lp-equivalence

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff_gse4_lp release_check_gse4_lp

# The level's layout, GDS and views, the whole sign-off of both modes and
# the project's own checks on the routed layout, with the SRAM access counts
# and the abstract's pins compared with release 2.0's
signoff_gse4_lp: $(GSE4LP_DIR)/design.json
	$(MAKE) --no-print-directory gse4_lp-final gse4_lp-views
	$(SIGNOFF_GSE4LP) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gse4_lp
	$(MAKE) --no-print-directory gse4_lp-own_checks
	$(MAKE) --no-print-directory gse4_lp-forward_bit24
	$(MAKE) --no-print-directory gse4_lp-sram_gate_timing
	$(MAKE) --no-print-directory gse4_lp-sram_access_counts
	$(MAKE) --no-print-directory gse4_lp_lef_pins gse4_lp_lef_pins_broken

release_check_gse4_lp:
	$(SIGNOFF_GSE4LP) --release --out $(SIGNOFF_OUT)/release_gse4_lp

# ============================================================================
# Pictures
# ============================================================================

.PHONY: gse4_lp_images

gse4_lp_images:
	$(MAKE) --no-print-directory gse4_lp-doc_image DOC_IMAGE=doc/gse4_lp_layout.png

# ============================================================================
# Pins against release 2.0
# ============================================================================

# A chip takes this level in place of release 2.0, so the abstract's pins
# (name, direction, layer and shape) and its size must equal those of
# release 2.0's committed abstract. The comparison is seen to fail on a copy
# with one pin moved by a site.
GSE4LP_LEF     = $(GSE4LP_DIR)/views/gse.lef
GSE4LP_LEF_BAD = $(GSE4LP_DIR)/lef_pins_broken

.PHONY: gse4_lp_lef_pins gse4_lp_lef_pins_broken
gse4_lp_lef_pins: $(GSE4LP_LEF)
	$(PYTHON_EXE) flow/compare_lef_pins.py views_gse4/gse.lef $(GSE4LP_LEF)

gse4_lp_lef_pins_broken: $(GSE4LP_LEF)
	mkdir -p $(GSE4LP_LEF_BAD)
	$(PYTHON_EXE) tests/views/move_pin.py --pin hsel --dx 0.216 $(GSE4LP_LEF) $(GSE4LP_LEF_BAD)/gse.lef
	@if $(PYTHON_EXE) flow/compare_lef_pins.py views_gse4/gse.lef $(GSE4LP_LEF_BAD)/gse.lef \
	     > $(GSE4LP_LEF_BAD)/compare.log 2>&1; then \
	  echo "the pin comparison passed with hsel moved"; exit 1; \
	fi
	cat $(GSE4LP_LEF_BAD)/compare.log
	@test "$$(grep -c '^FAIL' $(GSE4LP_LEF_BAD)/compare.log)" -eq 1
	@grep -q '^FAIL  pin hsel shapes ' $(GSE4LP_LEF_BAD)/compare.log
	@echo "the pin comparison failed on the moved pin alone, as it must"

$(GSE4LP_LEF):
	$(MAKE) --no-print-directory gse4_lp-views
