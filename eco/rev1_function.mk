# ============================================================================
# rev1_function.mk  Release 1.1 sources, bench and synthesis
# ============================================================================

REV1_DIR    = $(BUILD)/rev1
REV1_SRC    = $(REV1_DIR)/src
REV1_PATCH  = eco/rev1.patch
REV1_INPUTS = $(sort $(wildcard rtl/*.sv model/*.sv model/*.py tb/*.sv tb/*.f)) design.json $(REV1_PATCH)

.PHONY: rev1_src sim_rev1 synth_rev1 rev1_function_checks ci_rev1

# ============================================================================
# Patched copy
# ============================================================================

rev1_src: $(REV1_SRC)/patched

# Inputs by content, so that a touched file does not remake the copy
$(REV1_DIR)/src_inputs.sum: $(REV1_INPUTS) FORCE
	@mkdir -p $(@D)
	@md5sum $(REV1_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(REV1_SRC)/patched: $(REV1_DIR)/src_inputs.sum
	rm -rf $(REV1_SRC)
	mkdir -p $(REV1_SRC)
	cp -r rtl model tb design.json $(REV1_SRC)/
	patch --no-backup-if-mismatch -d $(REV1_SRC) -p1 < $(REV1_PATCH)
	touch $@

# Sign-off runs from the repository root, so the copy's sources are named
# from there. The specification, flow and constraints stay release 1.0's.
$(REV1_DIR)/design.json: $(REV1_SRC)/patched
	sed -e 's#"\(rtl\|model\|tb\)/#"$(REV1_SRC)/\1/#' $(REV1_SRC)/design.json > $@

$(REV1_DIR)/gse_tb.f: $(REV1_SRC)/patched
	sed -e 's#^#$(REV1_SRC)/#' $(REV1_SRC)/tb/gse_tb.f > $@

# ============================================================================
# Bench and synthesis of the copy
# ============================================================================

# Release 1.0's own rules, run with the copy's sources and a build folder of
# their own
sim_rev1: $(REV1_DIR)/gse_tb.f
	$(MAKE) --no-print-directory sim sim_xcheck BUILD=$(REV1_DIR) SIM_LIST=$(REV1_DIR)/gse_tb.f \
	  XCHECK_SOURCES="$(addprefix $(REV1_SRC)/,$(XCHECK_SOURCES))"

synth_rev1: $(REV1_SRC)/patched
	$(MAKE) --no-print-directory synth BUILD=$(REV1_DIR) RTL_FILES="$(addprefix $(REV1_SRC)/,$(RTL_FILES))"

# ============================================================================
# Landing checks
# ============================================================================

rev1_function_checks: $(REV1_DIR)/design.json
	signoff run signoff/gse_rev1.toml -D build=$(BUILD) -j $(THREADS) --only lock,design,bench,coverage,mutants \
	  --out $(BUILD)/signoff/rev1_function

ci_rev1: rev1_function_checks sim_rev1 rev1_field_mutant

# ============================================================================
# Mutant of the field
# ============================================================================

# A copy of the patched sources with REVISION back at 0 must fail the bench
# run that reads STATUS, and on STATUS alone
REV1_MUTANT = $(REV1_DIR)/mutant

.PHONY: rev1_field_mutant
rev1_field_mutant: $(REV1_SRC)/patched
	rm -rf $(REV1_MUTANT)
	mkdir -p $(REV1_MUTANT)
	cp -r $(REV1_SRC)/rtl $(REV1_SRC)/model $(REV1_SRC)/tb $(REV1_MUTANT)/
	sed -i "s/REVISION      = 4'd1;/REVISION      = 4'd0;/" $(REV1_MUTANT)/rtl/gse_pkg.sv
	! cmp -s $(REV1_SRC)/rtl/gse_pkg.sv $(REV1_MUTANT)/rtl/gse_pkg.sv
	sed -e 's#^#$(REV1_MUTANT)/#' $(REV1_MUTANT)/tb/gse_tb.f > $(REV1_MUTANT)/gse_tb.f
	@if $(MAKE) --no-print-directory $(REV1_MUTANT)/sim/registers.pass BUILD=$(REV1_MUTANT) \
	     SIM_LIST=$(REV1_MUTANT)/gse_tb.f > $(REV1_MUTANT)/registers.log 2>&1; then \
	  echo "the bench passed with REVISION at 0"; exit 1; \
	fi
	grep -m 3 'STATUS\|read of 10' $(REV1_MUTANT)/sim/registers.log
	@grep -q 'expected 000000[1-3]' $(REV1_MUTANT)/sim/registers.log
	@echo "the bench failed on REVISION at 0, as it must"
