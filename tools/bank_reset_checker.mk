# ============================================================================
# bank_reset_checker.mk  eqcheck on the read_out reset mutant
# ============================================================================

# The Makefile includes this after the rules that give the level's sources,
# the libraries and the tool commands: make bank_reset_checker THREADS=4.
# The bank of level gse4_lp, as written, is the reference. Its netlist
# must pass each job, and the netlist of the bank with
# tests/cases/bank_reset.patch must end each job unproved (exit 1 or 2).
# A proof of the changed bank would let eqcheck take over from
# bank_reset_equiv, so the target then fails and says so.
BANK_EQCHECK_DIR     = $(realpath $(BUILD))/bank_reset_eqcheck
BANK_EQCHECK_SOURCES = $(BANK_EQCHECK_DIR)/sources
BANK_EQCHECK_RTL     = gse_pkg.sv gse_clock_gate.sv gse_sram.sv gse_bank.sv
BANK_EQCHECK_MODES   = replace reset settled

# Lines of each job beside those of tools/bank_reset_checker.yaml. The
# reset mode holds rst for two edges, as the reset synchronizer does.
BANK_EQCHECK_replace = 'mode: replace'
BANK_EQCHECK_reset   = 'mode: reset' 'reset: {rst: 1}' 'reset_cycles: 2'
BANK_EQCHECK_settled = 'mode: settled'

# ============================================================================
# Sources, reference and netlists
# ============================================================================

$(BANK_EQCHECK_SOURCES)/copied: $(BANK_CASE_INPUTS) tests/cases/bank_reset.patch
	$(call bank_case_sources,$(@D),gse4/lanes.patch gse4_lp/sram_gates.patch,tests/cases/bank_reset.patch)
	touch $@

$(BANK_EQCHECK_DIR)/ref/ref.v: $(BANK_EQCHECK_SOURCES)/copied
	rm -rf $(@D)
	mkdir -p $(@D)
	$(SYNTH) ref --top gse_bank $(EQUIV_LIBS:%=--lib %) --findings $(@D)/ref.findings -o $@ \
	  $(BANK_EQCHECK_RTL:%=$(BANK_EQCHECK_SOURCES)/golden/%) > $(@D)/ref.log 2>&1 \
	  || { tail -n 30 $(@D)/ref.log; exit 1; }
	grep -E '^(x|undriven|full_case|parallel_case) ' $(@D)/ref.findings || true

# $(1) golden or changed
define bank_eqcheck_synth
$(BANK_EQCHECK_DIR)/synth_$(1)/gse_bank.v: $(BANK_EQCHECK_SOURCES)/copied tools/bank_reset_synth.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)
	THREADS=$(THREADS) $(SYNTH) tools/bank_reset_synth.tcl $$(@D) \
	  $(BANK_EQCHECK_RTL:%=$(BANK_EQCHECK_SOURCES)/$(1)/%) > $$(@D)/synth.log 2>&1 \
	  || { tail -n 30 $$(@D)/synth.log; exit 1; }
	grep -E 'FLOW-040|SEQ-011' $$(@D)/synth.log
endef

$(foreach version,golden changed,$(eval $(call bank_eqcheck_synth,$(version))))

# ============================================================================
# Jobs
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one level below. The job's
# exit code and wall time are kept beside its log.
# $(1) job name, $(2) golden or changed, $(3) mode
define bank_eqcheck_job
$(BANK_EQCHECK_DIR)/$(1)/exit: $(BANK_EQCHECK_DIR)/ref/ref.v $(BANK_EQCHECK_DIR)/synth_$(2)/gse_bank.v \
                               tools/bank_reset_checker.yaml
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	cp $(BANK_EQCHECK_DIR)/ref/ref.v $(BANK_EQCHECK_DIR)/ref/ref.v.boxes $$(@D)/in/
	cp $(BANK_EQCHECK_DIR)/synth_$(2)/gse_bank.v $$(@D)/in/netlist.v
	cp -r $(BANK_EQCHECK_DIR)/synth_$(2)/hints $$(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS:%='%'))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/bank_reset_checker.yaml > $$(@D)/job.yaml
	printf '%s\n' $(BANK_EQCHECK_$(3)) >> $$(@D)/job.yaml
	cd $$(@D) && start=$$$$(date +%s); code=0; $(EQUIV) --config job.yaml > run.log 2>&1 || code=$$$$?; \
	  echo "$$$$(( $$$$(date +%s) - start )) s" > wall; echo $$$$code > exit
	@echo "$(1): exit $$$$(cat $$(@D)/exit) in $$$$(cat $$(@D)/wall)"
	@grep -h 'Verdict\|Found difference\|diagnosis: points' $$(@D)/run.log | sed 's/^\[[^]]*\] \[[a-z]*\] \[eqcheck\] //' | cut -c1-160
endef

$(foreach mode,$(BANK_EQCHECK_MODES), \
  $(eval $(call bank_eqcheck_job,golden_$(mode),golden,$(mode))) \
  $(eval $(call bank_eqcheck_job,changed_$(mode),changed,$(mode))))

.PHONY: bank_reset_checker
bank_reset_checker: $(foreach mode,$(BANK_EQCHECK_MODES),$(BANK_EQCHECK_DIR)/golden_$(mode)/exit $(BANK_EQCHECK_DIR)/changed_$(mode)/exit)
	@for mode in $(BANK_EQCHECK_MODES); do \
	  golden=$$(cat $(BANK_EQCHECK_DIR)/golden_$$mode/exit); \
	  changed=$$(cat $(BANK_EQCHECK_DIR)/changed_$$mode/exit); \
	  echo "mode $$mode: bank as written exit $$golden, changed bank exit $$changed"; \
	  test $$golden -eq 0 || { echo "the bank as written was not proved in mode $$mode"; exit 1; }; \
	  test $$changed -ne 0 || { echo "the changed bank was proved in mode $$mode: eqcheck can replace bank_reset_equiv"; exit 1; }; \
	  test $$changed -le 2 || { echo "eqcheck refused the changed bank's job in mode $$mode"; exit 1; }; \
	done
