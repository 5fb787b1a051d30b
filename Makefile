# ============================================================================
# Makefile  Build, check and hand-off targets of the gse block
# ============================================================================

BUILD   ?= build
PLATFORM = $(FLOW_HOME)/platforms/asap7

include tools/tools.mk

.PHONY: all
all: place

# A recipe that fails leaves no target behind
.DELETE_ON_ERROR:

include tools/synth.mk
include flow/flow.mk
include eco/rev1.mk
include eco/rev1_function.mk
include tools/equiv.mk
-include tools/sim.mk
include eco/rev1_checks.mk
include gse4/gse4.mk
include gse4_lp/gse4_lp.mk
include gse4_fast/gse4_fast.mk
include tests/cases/bank_reset.mk
include tools/bank_reset_checker.mk

.PHONY: clean
clean:
	rm -rf $(BUILD)/*

# ============================================================================
# Landing checks
# ============================================================================

SIGNOFF        = signoff run signoff/gse.toml -D build=$(BUILD) -j $(THREADS)
SIGNOFF_OUT    = $(BUILD)/signoff

# Landing checks: the function checks, those of release 1.1 with every bench
# run on its patched sources, the bench at four and eight lanes, the flow
# through detailed placement with its gates, the equivalence proof of the
# placed netlist, the early sign-off of the placed layout, the floorplan and
# scan check, the check of the committed hand-off views, also on a damaged
# copy, the proof of the bank mutant with its failing case, and the run
# that sweeps a core reset across a commit, also on the handshake that
# retires a commit in reset. Beside them,
# each in a make of its own, run the function checks, synthesis, placement,
# early sign-off, floorplan check and equivalence proof of levels gse4,
# gse4_lp and gse4_fast, with gse4_lp's mistimed gate runs and gse4_fast's
# bench at 0.909 ns. The four share no target or folder, so they run at
# once, and the levels' logs follow the rest, each with its time.
CI_LEVELS = gse4 gse4_lp gse4_fast

.PHONY: ci ci_gse function_checks early_checks
ci:
	@mkdir -p $(BUILD)
	@for level in $(CI_LEVELS); do \
	  ( start=$$(date +%s); $(MAKE) --no-print-directory ci_$$level > $(BUILD)/ci_$$level.log 2>&1; \
	    code=$$?; echo "level $$level: exit $$code in $$(( $$(date +%s) - start )) s" >> $(BUILD)/ci_$$level.log; \
	    exit $$code ) & echo $$! > $(BUILD)/ci_$$level.pid; \
	done; \
	start=$$(date +%s); $(MAKE) --no-print-directory ci_gse; gse=$$?; \
	echo "level gse: exit $$gse in $$(( $$(date +%s) - start )) s"; \
	failed=0; test $$gse -eq 0 || failed=1; \
	for level in $(CI_LEVELS); do \
	  wait $$(cat $(BUILD)/ci_$$level.pid) || failed=1; \
	done; \
	for level in $(CI_LEVELS); do \
	  echo "---- level $$level ----"; cat $(BUILD)/ci_$$level.log; \
	done; \
	for level in $(CI_LEVELS); do tail -n 1 $(BUILD)/ci_$$level.log; done; \
	test $$failed -eq 0

ci_gse: function_checks ci_rev1 sim_lanes equivalence early_checks
	$(MAKE) check_floorplan
	$(MAKE) check_views
	$(MAKE) check_views_broken
	$(MAKE) bank_reset_equiv bank_reset_equiv_broken
	$(MAKE) commit_reset

# An equivalence proof that does not end in a pass lands only while it
# stands as a listed miss in signoff/pending, and is printed as open.
EQUIV_ROW ?= equiv_placed

.PHONY: equivalence
equivalence: place
	@if $(MAKE) --no-print-directory equiv; then \
	  echo "EQUIVALENCE PASS"; \
	elif grep -q '^$(EQUIV_ROW) ' signoff/pending; then \
	  echo "EQUIVALENCE OPEN: $$(grep '^$(EQUIV_ROW) ' signoff/pending)"; \
	else \
	  echo "EQUIVALENCE FAIL"; exit 1; \
	fi

function_checks:
	$(SIGNOFF) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

early_checks: $(PNR_DIR)/5_detail_place.odb
	$(SIGNOFF) --early $(PNR_DIR)/5_detail_place.def --out $(SIGNOFF_OUT)/early

# ============================================================================
# Sign-off
# ============================================================================

# The layout's own targets that the sign-off command does not measure
.PHONY: signoff stage_use_routed accumulate_loop clock_report_routed vt_share own_checks
# A stage's length runs from the launching clock pin, so the routed design is
# timed with its extracted wires and ideal clocks, which leave the tree's
# insertion delay out of every arrival.
stage_use_routed: $(FINAL_DIR)/gse.def $(FINAL_DIR)/gse_ss.spef
	DESIGN_FILE=$(FINAL_DIR)/gse.def SPEF_FILE=$(FINAL_DIR)/gse_ss.spef \
	  STAGE_USE_REPORT=$(FINAL_DIR)/stage_use.rpt THREADS=$(THREADS) \
	  $(OPENROAD) -no_splash -exit flow/stage_use.tcl

# Every bank's loop closes in one cycle, with slack, beside its macro
accumulate_loop: $(FINAL_DIR)/gse.def $(FINAL_DIR)/gse_ss.spef
	DESIGN_FILE=$(FINAL_DIR)/gse.def SPEF_FILE=$(FINAL_DIR)/gse_ss.spef \
	  LOOP_REPORT=$(FINAL_DIR)/accumulate_loop.rpt THREADS=$(THREADS) \
	  $(OPENROAD) -no_splash -exit flow/accumulate_loop.tcl

# Skew, insertion delay and the SRAM clock lead on the routed tree
clock_report_routed: $(PNR_DIR)/9_eco.odb $(PNR_DIR)/9_eco.spef
	$(MAKE) clock_report CLOCK_DB=$(PNR_DIR)/9_eco.odb CLOCK_SPEF=$(PNR_DIR)/9_eco.spef

vt_share: $(FINAL_DIR)/gse.v
	tclsh flow/vt_share.tcl $(FINAL_DIR)/gse.v 28

# Release 1.1: used and tied spares, both releases' clock arrivals, scan
# shift and SLVT share on its netlist, its committed views, and the bench
# with the four-state check on its patched sources, also with the field
# mutated
.PHONY: own_checks_rev1
own_checks_rev1: check_floorplan_rev1 check_floorplan_rev1_broken compare_arrival_rev1 compare_arrival_broken \
                 sim_scan_rev1 sim_scan_rev1_broken vt_share_rev1 check_views_rev1 sim_rev1 rev1_field_mutant

own_checks: stage_use_routed accumulate_loop clock_report_routed vt_share check_floorplan sim_xcheck sim_scan sim_scan_broken \
            check_views_built check_views_broken

# The whole sign-off, from synthesis to GDS and the hand-off views, with the
# project's own checks, on every layout that looks closed and at each
# release. It signs off release 1.0, release 1.1, the metal-only change
# built on release 1.0's routed layout, and levels gse4, gse4_lp and
# gse4_fast, which 'make signoff_gse4', 'make signoff_gse4_lp' and 'make
# signoff_gse4_fast' also sign off alone. The
# sign-off runs go one after another, since one of a four-lane level takes
# most of the machine's memory. Its figures are compared with
# the recorded ones in runs/signoff.csv, and SIGNOFF_FLAGS=--record writes
# them there.
SIGNOFF_FLAGS ?=

SIGNOFF_REV1 = signoff run signoff/gse_rev1.toml -D build=$(BUILD) -j $(THREADS)

signoff: final views rev1_final rev1_views $(REV1_DIR)/design.json synth_rev1
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gse
	$(SIGNOFF_REV1) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/gse_rev1
	$(MAKE) own_checks
	$(MAKE) own_checks_rev1
	$(MAKE) signoff_gse4
	$(MAKE) signoff_gse4_lp
	$(MAKE) signoff_gse4_fast

# The release bars, on the build that 'make signoff' has just judged: nothing
# may be open
.PHONY: release_check
release_check:
	$(SIGNOFF) --release --out $(SIGNOFF_OUT)/release

.PHONY: release_check_rev1
release_check_rev1:
	$(SIGNOFF_REV1) --release --out $(SIGNOFF_OUT)/release_rev1

# ============================================================================
# Proof of a sign-off mutant that changes no output
# ============================================================================

# The lane with the change in tests/cases/lane_negate.patch is proved equal
# to the lane as written by induction in Yosys, at two lanes, and at four
# on level gse4's copy with 'make gse4-lane_negate_equiv'. The equivalence checker gave
# no answer on it, because the registers of the changed digit flag hold
# other values in the two lanes and only the products that they select agree.
LANE_CASE = $(BUILD)/lane_negate
LANE_CASE_RTL = $(filter %/gse_pkg.sv %/gse_clock_gate.sv %/gse_exp_table.sv %/gse_lane.sv,$(RTL_FILES))

.PHONY: lane_negate_equiv
lane_negate_equiv: $(LANE_CASE)/pass

$(LANE_CASE)/pass: $(LANE_CASE_RTL) tests/cases/lane_negate.patch tests/cases/lane_negate.unmatched \
                   tests/cases/lane_negate.ys
	rm -rf $(@D)
	mkdir -p $(@D)/golden $(@D)/changed
	cp $(LANE_CASE_RTL) $(@D)/golden/
	cp $(LANE_CASE_RTL) $(@D)/changed/
	patch --no-backup-if-mismatch -d $(@D)/changed -p2 < tests/cases/lane_negate.patch
	cp tests/cases/lane_negate.unmatched $(@D)/unmatched.txt
	cd $(@D) && { yosys -q -l equiv.log -s $(CURDIR)/tests/cases/lane_negate.ys \
	  || { tail -n 20 equiv.log; exit 1; }; }
	grep -A 1 'Of those cells' $(@D)/equiv.log
	touch $@
