# ============================================================================
# bank_reset.mk  Proof that the read_out reset mutant changes no output
# ============================================================================

# Sign-off's control mutant 91 of levels gse4, gse4_lp and gse4_fast holds
# off the core reset of read_out in slice 2's bank 0. The bank with that
# change is proved equal to the bank as written, and each assumption of that
# proof is proved on the module that drives it: the reset synchronizer, the
# lane and the grid port.
BANK_CASE = $(BUILD)/bank_reset

BANK_CASE_FILES = tests/cases/bank_reset.sby tests/cases/bank_reset.ys tests/cases/bank_reset_cells.v \
                  tests/cases/bank_reset_edges.sv tests/cases/bank_reset_view.sv tests/cases/bank_reset_top.sv \
                  tests/cases/bank_reset_sync.sv tests/cases/bank_reset_lane.sv tests/cases/bank_reset_port.sv \
                  tb/fakeregfile_128x64.sv

BANK_CASE_INPUTS = $(sort $(wildcard rtl/*.sv)) gse4/lanes.patch gse4_lp/sram_gates.patch $(BANK_CASE_FILES)

# The level's sources in golden/, the same with one change in changed/
# $(1) folder, $(2) the level's patches, $(3) the change
define bank_case_sources
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/golden
	for level_patch in $(2); do \
	  patch --no-backup-if-mismatch -s -d $(1)/golden -p2 < $$level_patch || exit 1; \
	done
	cp -r $(1)/golden $(1)/changed
	patch --no-backup-if-mismatch -d $(1)/changed -p2 < $(3)
	cp $(BANK_CASE_FILES) $(1)/
endef

# A task that stops undecided fails the target
# $(1) folder
define bank_case_prove
	cd $(1) && { sby -f -j $(THREADS) bank_reset.sby bank sync lane port > sby.log 2>&1 \
	  || { grep 'summary\|DONE' sby.log | tail -n 20; exit 1; }; }
	for task in bank sync lane port; do test -e $(1)/bank_reset_$$task/PASS || exit 1; done
	grep -h 'successful proof\|DONE' $(1)/bank_reset_*/logfile.txt
endef

.PHONY: bank_reset_equiv bank_reset_equiv_broken
bank_reset_equiv: $(BANK_CASE)/gse4/pass $(BANK_CASE)/gse4_lp/pass $(BANK_CASE)/gse4_fast/pass

$(BANK_CASE)/gse4/pass: $(BANK_CASE_INPUTS) tests/cases/bank_reset.patch
	$(call bank_case_sources,$(@D),gse4/lanes.patch,tests/cases/bank_reset.patch)
	$(call bank_case_prove,$(@D))
	touch $@

$(BANK_CASE)/gse4_lp/pass: $(BANK_CASE_INPUTS) tests/cases/bank_reset.patch
	$(call bank_case_sources,$(@D),gse4/lanes.patch gse4_lp/sram_gates.patch,tests/cases/bank_reset.patch)
	$(call bank_case_prove,$(@D))
	touch $@

$(BANK_CASE)/gse4_fast/pass: $(BANK_CASE_INPUTS) $(GSE4FAST_PATCHES) tests/cases/bank_reset.patch
	$(call bank_case_sources,$(@D),$(GSE4FAST_PATCHES),tests/cases/bank_reset.patch)
	$(call bank_case_prove,$(@D))
	touch $@

# The bank proof is seen to fail on a change that reaches an output: with
# data_out's reset held off, the bank's outputs differ in a trace from the
# start
BANK_CASE_BROKEN = $(BANK_CASE)/broken

bank_reset_equiv_broken: $(BANK_CASE_INPUTS) tests/cases/bank_reset_broken.patch
	$(call bank_case_sources,$(BANK_CASE_BROKEN),gse4/lanes.patch,tests/cases/bank_reset_broken.patch)
	@if (cd $(BANK_CASE_BROKEN) && sby -f bank_reset.sby bank > sby.log 2>&1); then \
	  echo "the bank proof passed with data_out's reset held off"; exit 1; \
	fi
	test -e $(BANK_CASE_BROKEN)/bank_reset_bank/FAIL
	grep 'returned FAIL for basecase\|failed assertion\|DONE' $(BANK_CASE_BROKEN)/bank_reset_bank/logfile.txt
	@grep -q 'returned FAIL for basecase' $(BANK_CASE_BROKEN)/bank_reset_bank/logfile.txt
	@grep -q 'failed assertion bank_reset_top.bank_outputs ' $(BANK_CASE_BROKEN)/bank_reset_bank/logfile.txt
	@echo "the bank proof failed on the bank's outputs with data_out's reset held off, as it must"
