# ============================================================================
# rev1_checks.mk  Own checks of release 1.1 on its layout
# ============================================================================

# Every target reads the change's layout as it stands and never builds it,
# so a missing file fails.
REV1_DIR    ?= $(BUILD)/rev1
REV1_SPARES  = eco/rev1_spares.txt

.PHONY: check_floorplan_rev1 check_floorplan_rev1_broken compare_arrival_rev1 compare_arrival_broken
.PHONY: sim_scan_rev1 sim_scan_rev1_broken vt_share_rev1

# ----------------------------------------------------------------------------
# Floorplan and spare cells
# ----------------------------------------------------------------------------

# The change keeps the base layers, so the start utilization is still taken
# from release 1.0's floorplan (FLOORPLAN_DEF as flow.mk sets it).
check_floorplan_rev1:
	$(MAKE) --no-print-directory check_floorplan PLACED_DEF=$(REV1_DIR)/final/gse.def \
	  SPARES_USED=$(REV1_SPARES)

# The list without its first spare, which the layout still uses. The check
# must fail on that spare alone, as an unlisted spare that is connected.
REV1_FIRST_SPARE   = $(shell head -n 1 $(REV1_SPARES))
REV1_BROKEN_SPARES = $(REV1_DIR)/spares_broken.txt
REV1_BROKEN_CHECK  = $(REV1_DIR)/check_floorplan_broken.log

check_floorplan_rev1_broken:
	@test -n "$(REV1_FIRST_SPARE)" || { echo "$(REV1_SPARES) names no spare"; exit 1; }
	@mkdir -p $(REV1_DIR)
	tail -n +2 $(REV1_SPARES) > $(REV1_BROKEN_SPARES)
	@if $(MAKE) --no-print-directory check_floorplan PLACED_DEF=$(REV1_DIR)/final/gse.def \
	     SPARES_USED=$(REV1_BROKEN_SPARES) > $(REV1_BROKEN_CHECK) 2>&1; then \
	  echo "floorplan check passed without $(REV1_FIRST_SPARE) on the list"; exit 1; \
	fi
	grep '^FAIL' $(REV1_BROKEN_CHECK)
	@grep -q '^FAIL  spare_cells .*unlisted $(REV1_FIRST_SPARE) is connected' $(REV1_BROKEN_CHECK)
	@test "$$(grep -c '^FAIL' $(REV1_BROKEN_CHECK))" = 1
	@echo "floorplan check failed on the unlisted $(REV1_FIRST_SPARE), as it must"

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

# The change reroutes no clock net, so both corners must match release 1.0's
# committed arrivals value for value.
compare_arrival_rev1:
	@status=0; \
	for corner in ss ff; do \
	  $(PYTHON_EXE) flow/compare_arrival.py views/gse_$${corner}_arrival.txt \
	    $(REV1_DIR)/views/gse_$${corner}_arrival.txt || status=1; \
	done; \
	exit $$status

# A copy of release 1.1's SS arrivals with its first arrival 0.1 ps later.
# The comparison must fail on that line alone.
REV1_BROKEN_ARRIVAL = $(REV1_DIR)/arrival_broken

compare_arrival_broken:
	@mkdir -p $(REV1_BROKEN_ARRIVAL)
	awk '!done && !/^(#|skew )/ { $$2 = sprintf("%.1f", $$2 + 0.1); done = 1 } { print }' \
	  $(REV1_DIR)/views/gse_ss_arrival.txt > $(REV1_BROKEN_ARRIVAL)/gse_ss_arrival.txt
	@! cmp -s $(REV1_DIR)/views/gse_ss_arrival.txt $(REV1_BROKEN_ARRIVAL)/gse_ss_arrival.txt
	@if $(PYTHON_EXE) flow/compare_arrival.py views/gse_ss_arrival.txt $(REV1_BROKEN_ARRIVAL)/gse_ss_arrival.txt \
	     > $(REV1_BROKEN_ARRIVAL)/compare.log 2>&1; then \
	  echo "arrival comparison passed on the changed copy"; exit 1; \
	fi
	grep '^FAIL' $(REV1_BROKEN_ARRIVAL)/compare.log
	@clock=$$(awk '!/^(#|skew )/ { print $$1; exit }' $(REV1_BROKEN_ARRIVAL)/gse_ss_arrival.txt); \
	  grep -q "^FAIL  $$clock  *arrival " $(REV1_BROKEN_ARRIVAL)/compare.log
	@test "$$(grep -c '^FAIL' $(REV1_BROKEN_ARRIVAL)/compare.log)" = 1
	@echo "arrival comparison failed on the changed copy, as it must"

# ----------------------------------------------------------------------------
# Scan shift and SLVT share
# ----------------------------------------------------------------------------

# The change keeps every flop, so the chains are still those of release
# 1.0's stitch log.
REV1_SCAN = SCAN_NETLIST=$(REV1_DIR)/final/gse.v SIM_DIR=$(REV1_DIR)/sim_scan

sim_scan_rev1:
	$(MAKE) --no-print-directory sim_scan $(REV1_SCAN)

sim_scan_rev1_broken:
	$(MAKE) --no-print-directory sim_scan_broken $(REV1_SCAN)

vt_share_rev1:
	tclsh flow/vt_share.tcl $(REV1_DIR)/final/gse.v 28
