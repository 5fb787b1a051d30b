# ============================================================================
# synth.mk  Synthesis of the gse netlist
# ============================================================================

SYNTH_DIR = $(BUILD)/synth
SDC_FILE ?= constraints/gse_func.sdc
RTL_FILES = rtl/gse_pkg.sv $(filter-out rtl/gse_pkg.sv,$(sort $(wildcard rtl/*.sv)))

.PHONY: synth
synth: $(SYNTH_DIR)/gse.v $(SYNTH_DIR)/gse.sdc

# Inputs by content, so that a touched file does not rerun synthesis
$(BUILD)/synth_inputs.sum: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) FORCE
	@mkdir -p $(@D)
	@md5sum $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) $(LEVEL_SETTINGS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The netlist is written last, so a failed run leaves none behind
$(SYNTH_DIR)/gse.v: $(BUILD)/synth_inputs.sum
	rm -rf $(SYNTH_DIR)
	mkdir -p $(SYNTH_DIR)
	THREADS=$(THREADS) $(SYNTH) --run-record $(SYNTH_DIR)/run.json $(SYNTH_SCRIPT) \
	  $(SYNTH_DIR) $(SDC_FILE) $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -n 30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E 'FLOW-04[0-9]|PROOF-001' $(SYNTH_DIR)/synth.log
	cat $(SYNTH_DIR)/summary.rpt

$(SYNTH_DIR)/gse.sdc: $(SDC_FILE) $(SYNTH_DIR)/gse.v
	cp $< $@
