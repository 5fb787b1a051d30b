# ============================================================================
# gse4_fast.mk  Level gse4_fast: level gse4_lp at a 0.909 ns core clock
# ============================================================================

# The level reads level gse4_lp's copy of the sources, and its timing patch
# where gse4_fast/timing.patch exists, with constraints of its own at
# 0.909 ns. Release 1.0's rules run on the copy in a build folder of their
# own with the level's settings: 'make gse4_fast-TARGET' makes TARGET there,
# such as gse4_fast-synth or gse4_fast-final.
GSE4FAST_DIR      = $(BUILD)/gse4_fast
GSE4FAST_SRC      = $(GSE4FAST_DIR)/src
GSE4FAST_PATCHES  = $(GSE4LP_PATCHES) $(wildcard gse4_fast/timing.patch)
GSE4FAST_INPUTS   = $(sort $(wildcard rtl/*.sv)) design.json tb/gse_tb.f $(GSE4FAST_PATCHES)
GSE4FAST_SETTINGS = flow/levels/gse4_fast.tcl
GSE4FAST_SDC      = constraints/gse4_fast_func.sdc
GSE4FAST_PERIOD   = 0.909

.PHONY: gse4_fast_src

gse4_fast_src: $(GSE4FAST_SRC)/patched

# Inputs by content, so that a touched file does not remake the copy
$(GSE4FAST_DIR)/src_inputs.sum: $(GSE4FAST_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(GSE4FAST_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(GSE4FAST_SRC)/patched: $(GSE4FAST_DIR)/src_inputs.sum
	rm -rf $(GSE4FAST_SRC)
	mkdir -p $(GSE4FAST_SRC)
	cp -r rtl $(GSE4FAST_SRC)/
	for patch in $(GSE4FAST_PATCHES); do \
	  patch --no-backup-if-mismatch -d $(GSE4FAST_SRC) -p1 < $$patch || exit 1; \
	done
	grep -q '^  localparam int LANES           = 4;$$' $(GSE4FAST_SRC)/rtl/gse_pkg.sv
	test "$$(grep -c '^  gse_clock_gate u_\(read\|write\)_gate ($$' $(GSE4FAST_SRC)/rtl/gse_sram.sv)" -eq 2
	touch $@

# Sign-off runs from the repository root. The design description names the
# copy's RTL, the level's constraints and the core clock at 0.909 ns, which
# sign-off gives every bench run as +period_ns. The bench's file list names
# the copy's RTL, and the locked bench, the model and everything else as
# they stand.
$(GSE4FAST_DIR)/design.json: design.json $(GSE4FAST_SRC)/patched
	sed -e 's#"rtl/#"$(GSE4FAST_SRC)/rtl/#' \
	    -e 's#"constraints/gse_func.sdc"#"$(GSE4FAST_SDC)"#' \
	    -e '/"port": "core_clk"/,/}/s/"\(period\|target\)_ns": 1\.0/"\1_ns": $(GSE4FAST_PERIOD)/' design.json > $@
	test "$$(grep -c '_ns": $(GSE4FAST_PERIOD)' $@)" -eq 2
	grep -q '"$(GSE4FAST_SDC)"' $@

$(GSE4FAST_DIR)/gse_tb.f: tb/gse_tb.f $(GSE4FAST_SRC)/patched
	sed -e 's#^rtl/#$(GSE4FAST_SRC)/rtl/#' tb/gse_tb.f > $@

# ============================================================================
# Release 1.0's rules on the copy
# ============================================================================

# The layout's folders are exported, so the level names its own
GSE4FAST_MAKE = $(MAKE) --no-print-directory BUILD=$(GSE4FAST_DIR) \
  PNR_DIR=$(GSE4FAST_DIR)/pnr FINAL_DIR=$(GSE4FAST_DIR)/final VIEWS_DIR=$(GSE4FAST_DIR)/views \
  NETLIST=$(GSE4FAST_DIR)/synth/gse.v SDC_FILE=$(GSE4FAST_SDC) BENCH_PERIOD=$(GSE4FAST_PERIOD) \
  LEVEL_SETTINGS=$(GSE4FAST_SETTINGS) LEVEL_SOURCES=$(GSE4FAST_SRC)/rtl \
  RTL_FILES="$(addprefix $(GSE4FAST_SRC)/,$(RTL_FILES))" \
  SIM_LIST=$(GSE4FAST_DIR)/gse_tb.f \
  XCHECK_SOURCES="$(patsubst rtl/%,$(GSE4FAST_SRC)/rtl/%,$(XCHECK_SOURCES))" \
  SCAN_SOURCES="$(patsubst rtl/%,$(GSE4FAST_SRC)/rtl/%,$(SCAN_SOURCES))" \
  COMMITTED_VIEWS_DIR=views_gse4_fast EQUIV_ROW=gse4_fast_equiv_placed

gse4_fast-%: $(GSE4FAST_SRC)/patched $(GSE4FAST_DIR)/design.json $(GSE4FAST_DIR)/gse_tb.f
	$(GSE4FAST_MAKE) $*

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF_GSE4FAST = signoff run signoff/gse4_fast.toml -D build=$(BUILD) -j $(THREADS)

.PHONY: gse4_fast_function_checks gse4_fast_bench_checks gse4_fast_early_checks ci_gse4_fast

# Lock, design and bench at 0.909 ns on every landing, and coverage and
# mutants with level gse4's extra benches where the level's sources differ
# from level gse4_lp's
gse4_fast_function_checks: $(GSE4FAST_DIR)/design.json
	@if [ -n "$(wildcard gse4_fast/timing.patch)" ]; then \
	  echo "$(SIGNOFF_GSE4FAST) --only lock,design,bench,coverage,mutants"; \
	  $(SIGNOFF_GSE4FAST) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/gse4_fast_function; \
	else \
	  echo "the level's sources are level gse4_lp's, whose landing checks run coverage and mutants"; \
	  $(SIGNOFF_GSE4FAST) --only lock,design,bench --out $(SIGNOFF_OUT)/gse4_fast_function; \
	fi

# Synthesis from the copy and the flow through detailed placement, then the
# early sign-off of that placement
gse4_fast_early_checks: $(GSE4FAST_DIR)/design.json
	$(MAKE) --no-print-directory gse4_fast-place
	$(SIGNOFF_GSE4FAST) --early $(GSE4FAST_DIR)/pnr/5_detail_place.def --out $(SIGNOFF_OUT)/gse4_fast_early

# The level's function checks, its synthesis and placement with the early
# sign-off, the floorplan check and the equivalence proof of the placed
# netlist
ci_gse4_fast: gse4_fast_function_checks gse4_fast_early_checks
	$(MAKE) --no-print-directory gse4_fast-check_floorplan
	$(MAKE) --no-print-directory gse4_fast-equivalence

# ============================================================================
# Sign-off
# ============================================================================

.PHONY: signoff_gse4_fast release_check_gse4_fast

# The level's layout, GDS and views, the whole sign-off of both modes and
# the project's own checks on the routed layout, with the runs at 0.909 ns
# of the mistimed SRAM gates, the SRAM access counts and the stuck
# forwarding bit, and the abstract's pins compared with release 2.1's
signoff_gse4_fast: $(GSE4FAST_DIR)/design.json
	$(MAKE) --no-print-directory gse4_fast-final gse4_fast-views
	$(SIGNOFF_GSE4FAST) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gse4_fast
	$(MAKE) --no-print-directory gse4_fast-own_checks
	$(MAKE) --no-print-directory gse4_fast-forward_bit24
	$(MAKE) --no-print-directory gse4_fast-sram_gate_timing
	$(MAKE) --no-print-directory gse4_fast-sram_access_counts
	$(MAKE) --no-print-directory gse4_fast_lef_pins gse4_fast_lef_pins_broken

release_check_gse4_fast:
	$(SIGNOFF_GSE4FAST) --release --out $(SIGNOFF_OUT)/release_gse4_fast

# ============================================================================
# Pictures
# ============================================================================

.PHONY: gse4_fast_images

gse4_fast_images:
	$(MAKE) --no-print-directory gse4_fast-doc_image DOC_IMAGE=doc/gse4_fast_layout.png

# ============================================================================
# Pins against release 2.1
# ============================================================================

# A chip takes this level in place of release 2.1, so the abstract's pins
# (name, direction, layer and shape) and its size must equal those of
# release 2.1's committed abstract. The comparison is seen to fail on a copy
# with one pin moved by a site.
GSE4FAST_LEF     = $(GSE4FAST_DIR)/views/gse.lef
GSE4FAST_LEF_BAD = $(GSE4FAST_DIR)/lef_pins_broken

.PHONY: gse4_fast_lef_pins gse4_fast_lef_pins_broken
gse4_fast_lef_pins: $(GSE4FAST_LEF)
	$(PYTHON_EXE) flow/compare_lef_pins.py views_gse4_lp/gse.lef $(GSE4FAST_LEF)

gse4_fast_lef_pins_broken: $(GSE4FAST_LEF)
	mkdir -p $(GSE4FAST_LEF_BAD)
	$(PYTHON_EXE) tests/views/move_pin.py --pin hsel --dx 0.216 $(GSE4FAST_LEF) $(GSE4FAST_LEF_BAD)/gse.lef
	@if $(PYTHON_EXE) flow/compare_lef_pins.py views_gse4_lp/gse.lef $(GSE4FAST_LEF_BAD)/gse.lef \
	     > $(GSE4FAST_LEF_BAD)/compare.log 2>&1; then \
	  echo "the pin comparison passed with hsel moved"; exit 1; \
	fi
	cat $(GSE4FAST_LEF_BAD)/compare.log
	@test "$$(grep -c '^FAIL' $(GSE4FAST_LEF_BAD)/compare.log)" -eq 1
	@grep -q '^FAIL  pin hsel shapes ' $(GSE4FAST_LEF_BAD)/compare.log
	@echo "the pin comparison failed on the moved pin alone, as it must"

$(GSE4FAST_LEF):
	$(MAKE) --no-print-directory gse4_fast-views
