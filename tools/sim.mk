# ============================================================================
# sim.mk  Testbench runs in the simulator
# ============================================================================

SIM_DIR  = $(BUILD)/sim
SIM_LIST = tb/gse_tb.f

# poppy runs the kit's own models of the instantiated cells
CELL_MODELS ?= $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS   = workload forwarding forward_ages backpressure transfers commits load_unload \
               core_reset paused_reset reset_edge registers edges \
               unload_start periodic same_cycle reset_in_load ahb_after_reset
BENCH_PERIOD = 1

SIM_SOURCES    = $(shell cat $(SIM_LIST))
XCHECK_SOURCES = $(filter rtl/% tb/fakeregfile_128x64.sv,$(SIM_SOURCES)) tb/gse_xcheck_tb.sv

.PHONY: sim sim_xcheck
sim: $(BENCH_RUNS:%=$(SIM_DIR)/%.pass)
sim_xcheck: $(SIM_DIR)/xcheck.pass

# A run passes when poppy exits cleanly and its last line is BENCH PASS
$(SIM_DIR)/%.pass: $(SIM_SOURCES) $(SIM_LIST)
	mkdir -p $(@D)
	$(SIM) sim --threads 1 -f $(SIM_LIST) $(CELL_MODELS) --top gse_tb +test=$* +period_ns=$(BENCH_PERIOD) \
	  > $(SIM_DIR)/$*.log 2>&1 || { tail -n 20 $(SIM_DIR)/$*.log; exit 1; }
	tail -n 1 $(SIM_DIR)/$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_DIR)/$*.log; exit 1; }
	grep -h '^FIGURE\|^DR-\|^R2-' $(SIM_DIR)/$*.log || true
	touch $@

# Four states from power-on, so an unreset control flop shows as x
$(SIM_DIR)/xcheck.pass: $(XCHECK_SOURCES)
	mkdir -p $(@D)
	$(SIM) sim --threads 1 $(XCHECK_SOURCES) $(CELL_MODELS) --top gse_xcheck_tb \
	  > $(SIM_DIR)/xcheck.log 2>&1 || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	tail -n 1 $(SIM_DIR)/xcheck.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	touch $@

# ============================================================================
# Runs at four and eight lanes
# ============================================================================

# The block is built at two lanes. The other legal lane counts run every
# bench run and the four-state check with LANES set by a define, each count
# with its own stamps in $(BUILD)/sim_lN.
LANE_COUNTS = 4 8

.PHONY: sim_lanes
sim_lanes: $(foreach lanes,$(LANE_COUNTS),$(BENCH_RUNS:%=$(BUILD)/sim_l$(lanes)/%.pass) $(BUILD)/sim_l$(lanes)/xcheck.pass)

define lane_rules
$(BUILD)/sim_l$(1)/xcheck.pass: $(XCHECK_SOURCES)
	mkdir -p $$(@D)
	$(SIM) sim --threads 1 -DGSE_LANES=$(1) $(XCHECK_SOURCES) $(CELL_MODELS) --top gse_xcheck_tb \
	  > $$(@D)/xcheck.log 2>&1 || { tail -n 20 $$(@D)/xcheck.log; exit 1; }
	tail -n 1 $$(@D)/xcheck.log | grep -qx 'BENCH PASS' || { tail -n 20 $$(@D)/xcheck.log; exit 1; }
	touch $$@

$(BUILD)/sim_l$(1)/%.pass: $(SIM_SOURCES) $(SIM_LIST)
	mkdir -p $$(@D)
	$(SIM) sim --threads 1 -DGSE_LANES=$(1) -f $(SIM_LIST) $(CELL_MODELS) --top gse_tb +test=$$* +period_ns=$(BENCH_PERIOD) \
	  > $$(@D)/$$*.log 2>&1 || { tail -n 20 $$(@D)/$$*.log; exit 1; }
	tail -n 1 $$(@D)/$$*.log | grep -qx 'BENCH PASS' || { tail -n 20 $$(@D)/$$*.log; exit 1; }
	grep -H '^FIGURE' $$(@D)/$$*.log || true
	touch $$@
endef

$(foreach lanes,$(LANE_COUNTS),$(eval $(call lane_rules,$(lanes))))

# ============================================================================
# Scan shift on the final netlist
# ============================================================================

.PHONY: sim_scan sim_scan_broken
sim_scan: $(SIM_DIR)/scan.pass
sim_scan_broken: $(SIM_DIR)/scan_broken.pass

SCAN_NETLIST = $(FINAL_DIR)/gse.v
SCAN_LOG     = $(PNR_DIR)/4_scan_stitch.log
SCAN_SOURCES = rtl/gse_pkg.sv tb/gse_scan_tb.sv tb/fakeregfile_128x64.sv

# The layout is read as it stands and never rebuilt from here, so a missing
# netlist or stitch log fails. The stamp changes only with their content.
$(SIM_DIR)/scan_inputs.sum: FORCE
	@mkdir -p $(@D)
	@for file in $(SCAN_NETLIST) $(SCAN_LOG); do \
	  test -f $$file || { echo "$$file is missing"; exit 1; }; \
	done
	@cat $(SCAN_NETLIST) $(SCAN_LOG) | md5sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Chain lengths and clocks from the stitch log
$(SIM_DIR)/scan_chains.svh: $(SIM_DIR)/scan_inputs.sum
	awk '/^Chain +[0-9]+: +[0-9]+ flops, / { \
	       if ($$2 + 0 != count || ($$5 != "core_clk" && $$5 != "hclk")) { bad = 1 } \
	       length_list = length_list (count ? ", " : "") $$3; \
	       clock_list  = clock_list (count ? ", " : "") ($$5 == "hclk"); \
	       count++ } \
	     END { if (bad || count == 0) { print "unreadable chain list" > "/dev/stderr"; exit 1 } \
	       print "localparam int CHAIN_COUNT = " count ";"; \
	       print "localparam int CHAIN_LENGTH [CHAIN_COUNT] = '\''{" length_list "};"; \
	       print "localparam bit CHAIN_ON_HCLK [CHAIN_COUNT] = '\''{" clock_list "};" }' \
	  $(SCAN_LOG) > $@

# The kit models RVT cells only. LVT and SLVT cells have the same functions,
# so their models are renamed copies, without the primitives that the RVT
# files already define.
KIT_CELL_MODELS = $(wildcard $(PLATFORM)/verilog/stdcell/asap7sc7p5t_*_RVT_*.v)
SCAN_CELL_MODELS = $(KIT_CELL_MODELS) $(SIM_DIR)/cells_L.v $(SIM_DIR)/cells_SL.v

$(SIM_DIR)/cells_%.v: $(KIT_CELL_MODELS)
	@mkdir -p $(@D)
	@test -n "$(KIT_CELL_MODELS)" || { echo "no kit cell models"; exit 1; }
	sed -e '/^primitive/,/^endprimitive/d' -e 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' \
	  $(KIT_CELL_MODELS) > $@

SCAN_SEED ?= 1
SCAN_RUN = $(SIM) sim --threads 4 --seed $(SCAN_SEED) -nospecify --timescale 1ns/1ps +incdir+$(SIM_DIR) \
             $(SCAN_SOURCES) $(SCAN_CELL_MODELS) --top gse_scan_tb
SCAN_INPUTS = $(SCAN_SOURCES) $(SIM_DIR)/scan_chains.svh $(SIM_DIR)/scan_inputs.sum \
              $(SIM_DIR)/cells_L.v $(SIM_DIR)/cells_SL.v

$(SIM_DIR)/scan.pass: $(SCAN_INPUTS)
	$(SCAN_RUN) $(SCAN_NETLIST) > $(SIM_DIR)/scan.log 2>&1 || { tail -n 30 $(SIM_DIR)/scan.log; exit 1; }
	tail -n 1 $(SIM_DIR)/scan.log | grep -qx 'BENCH PASS' || { tail -n 30 $(SIM_DIR)/scan.log; exit 1; }
	grep '^chain ' $(SIM_DIR)/scan.log
	touch $@

# A copy of the netlist has the SI pin of the hundredth flop before
# scan_out[5] tied low, and the bench must then fail on chain 5 alone.
BROKEN_CHAIN = 5
BROKEN_DEPTH = 100

$(SIM_DIR)/gse_broken.v: $(SIM_DIR)/scan_inputs.sum
	awk -v chain=$(BROKEN_CHAIN) -v depth=$(BROKEN_DEPTH) ' \
	  /^ [A-Za-z0-9_]+ [^ ]+ +\(/ { cell = $$1; name = $$2 } \
	  NR == FNR { \
	    if (cell !~ /^(BUF|INV|HB|SDF)/) next; \
	    line = $$0; \
	    while (match(line, /\.[A-Za-z0-9_]+\([^()]*\)/)) { \
	      pin = substr(line, RSTART + 1, RLENGTH - 2); \
	      line = substr(line, RSTART + RLENGTH); \
	      split(pin, part, "("); \
	      if (part[1] == "Y" || part[1] == "QN") driver[part[2]] = name; \
	      if (part[1] == "A" || part[1] == "SI") source[name] = part[2]; \
	      kind[name] = cell; \
	    } \
	    next } \
	  FNR == 1 { \
	    net = "scan_out[" chain "]"; \
	    while (flops < depth) { \
	      if (!(net in driver) || ++steps > 100000) { \
	        print "chain " chain " not traced at " net > "/dev/stderr"; exit 1 } \
	      target = driver[net]; \
	      if (kind[target] ~ /^SDF/) flops++; \
	      net = source[target]; \
	    } \
	    print "tied SI of " target > "/dev/stderr" } \
	  name == target && /\.SI\(/ { sub(/\.SI\([^()]*\)/, ".SI(1\047b0)") } \
	  { print }' $(SCAN_NETLIST) $(SCAN_NETLIST) > $@

$(SIM_DIR)/scan_broken.pass: $(SCAN_INPUTS) $(SIM_DIR)/gse_broken.v
	if $(SCAN_RUN) $(SIM_DIR)/gse_broken.v > $(SIM_DIR)/scan_broken.log 2>&1; then \
	  echo "the bench passed with chain $(BROKEN_CHAIN) cut"; exit 1; \
	fi
	grep '^chain ' $(SIM_DIR)/scan_broken.log
	test "$$(grep -c '^chain .* FAIL$$' $(SIM_DIR)/scan_broken.log)" -eq 1
	grep -q '^chain *$(BROKEN_CHAIN) .* FAIL$$' $(SIM_DIR)/scan_broken.log
	test "$$(grep -c '^chain .* PASS$$' $(SIM_DIR)/scan_broken.log)" -eq \
	  "$$(( $$(grep -c '^Chain ' $(SCAN_LOG)) - 1 ))"
	touch $@

# ============================================================================
# Stuck forwarding bit
# ============================================================================

# A copy of the sources with tests/cases/forward_bit24.patch holds bit 24 of
# one forwarded sum at 0 where it enters the accumulate loop, in one bank and
# age chosen by defines. The directed bench's forward_sums run, which takes a
# forward with bit 24 high in every bank at both ages, must pass on the copy
# as it stands and fail in every case. The cases are those of four lanes,
# where each bank forwards the writes of ages 1 and 2, so the copy must be
# at four lanes.
STUCK_DIR   = $(BUILD)/forward_bit24
STUCK_PATCH = tests/cases/forward_bit24.patch
STUCK_RTL   = $(foreach file,$(SIM_SOURCES),$(if $(filter rtl/ %/rtl/,$(dir $(file))),$(file)))
STUCK_BENCH = tb/fakeregfile_128x64.sv model/gse_model.sv tests/gse_directed_tb.sv
STUCK_LIST  = $(addprefix $(STUCK_DIR)/rtl/,$(notdir $(STUCK_RTL))) $(STUCK_BENCH)
STUCK_CASES = $(foreach slice,0 1 2 3,$(foreach bank,0 1,$(foreach age,1 2,$(slice)_$(bank)_$(age))))
STUCK_RUN   = $(SIM) sim --threads 1 -f $(STUCK_DIR)/gse_directed_tb.f $(CELL_MODELS) --top gse_directed_tb \
                +test=forward_sums +period_ns=$(BENCH_PERIOD)

# Case 1_0_2 is slice 1, bank 0, age 2
stuck_defines = $(join -DSTUCK_SLICE= -DSTUCK_BANK= -DSTUCK_AGE=,$(subst _, ,$(1)))

.PHONY: forward_bit24
forward_bit24: $(STUCK_DIR)/pass

$(STUCK_DIR)/patched: $(STUCK_RTL) $(SIM_LIST) $(STUCK_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(STUCK_RTL) $(@D)/rtl/
	patch --no-backup-if-mismatch -d $(@D)/rtl -p2 < $(STUCK_PATCH)
	grep -q '^  localparam int LANES           = 4;$$' $(@D)/rtl/gse_pkg.sv \
	  || { echo "the stuck-bit cases are those of four lanes"; exit 1; }
	touch $@

$(STUCK_DIR)/gse_directed_tb.f: $(STUCK_DIR)/patched
	printf '%s\n' $(STUCK_LIST) > $@

# Every run is kept with its exit status, and judged below
$(STUCK_DIR)/clean.log: $(STUCK_DIR)/gse_directed_tb.f $(STUCK_BENCH)
	$(STUCK_RUN) > $@.run 2>&1; echo "exit status $$?" >> $@.run
	mv $@.run $@

$(STUCK_DIR)/stuck_%.log: $(STUCK_DIR)/gse_directed_tb.f $(STUCK_BENCH)
	$(STUCK_RUN) $(call stuck_defines,$*) > $@.run 2>&1; echo "exit status $$?" >> $@.run
	mv $@.run $@

# One line a case with the first error. A case that passes, or that ends
# without a BENCH FAIL line, fails the target.
$(STUCK_DIR)/pass: $(STUCK_DIR)/clean.log $(STUCK_CASES:%=$(STUCK_DIR)/stuck_%.log)
	@grep -qx 'BENCH PASS' $< && tail -n 1 $< | grep -qx 'exit status 0' \
	  || { tail -n 20 $<; echo "forward_sums failed without a stuck bit"; exit 1; }
	@echo "no stuck bit            PASS"
	@missed=; \
	for case in $(STUCK_CASES); do \
	  log=$(@D)/stuck_$$case.log; \
	  set -- $$(echo $$case | tr _ ' '); \
	  if grep -q '^BENCH FAIL' $$log; then \
	    verdict=FAIL; first=$$(grep -m 1 '^ERROR' $$log); \
	  elif grep -qx 'BENCH PASS' $$log; then \
	    verdict=PASS; first=; \
	  else \
	    verdict=NONE; first=$$(grep -v '^exit status' $$log | tail -n 1); \
	  fi; \
	  test $$verdict = FAIL || missed="$$missed, slice $$1 bank $$2 age $$3"; \
	  printf 'slice %s  bank %s  age %s  %s%s\n' $$1 $$2 $$3 $$verdict "$${first:+  $$first}"; \
	done; \
	test -z "$$missed" || { echo "forward_sums did not fail with bit 24 stuck in$${missed#,}"; exit 1; }
	touch $@

# ============================================================================
# Mistimed SRAM clock gates
# ============================================================================

# A copy of level gse4_lp's sources with tests/cases/sram_gate_timing.patch
# moves the enable of every read or every write SRAM clock gate one cycle
# early or late, as a define chooses. The bench's runs below must pass on
# the copy as it stands, and every case must fail at least one of them.
GATE_DIR   = $(BUILD)/sram_gate_timing
GATE_PATCH = tests/cases/sram_gate_timing.patch
GATE_RTL   = $(foreach file,$(SIM_SOURCES),$(if $(filter rtl/ %/rtl/,$(dir $(file))),$(file)))
GATE_BENCH = $(filter-out $(GATE_RTL),$(SIM_SOURCES))
GATE_LIST  = $(foreach file,$(SIM_SOURCES),$(if $(filter $(file),$(GATE_RTL)),$(GATE_DIR)/rtl/$(notdir $(file)),$(file)))
GATE_RUNS  = workload load_unload
GATE_CASES = read_early read_late write_early write_late
GATE_RUN   = $(SIM) sim --threads 1 -f $(GATE_DIR)/gse_tb.f $(CELL_MODELS) --top gse_tb +period_ns=$(BENCH_PERIOD)

# Case read_early is -DREAD_GATE_SHIFT=-1, and on_time takes no define
gate_defines = $(if $(filter on_time,$(1)),,-D$(if $(filter read_%,$(1)),READ,WRITE)_GATE_SHIFT=$(if $(filter %_early,$(1)),-1,1))

.PHONY: sram_gate_timing
sram_gate_timing: $(GATE_DIR)/pass

$(GATE_DIR)/patched: $(GATE_RTL) $(SIM_LIST) $(GATE_PATCH)
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(GATE_RTL) $(@D)/rtl/
	test "$$(grep -c '^  gse_clock_gate u_\(read\|write\)_gate ($$' $(@D)/rtl/gse_sram.sv)" -eq 2 \
	  || { echo "the mistimed gate cases need the gated SRAM clocks of level gse4_lp"; exit 1; }
	patch --no-backup-if-mismatch -d $(@D)/rtl -p2 < $(GATE_PATCH)
	touch $@

$(GATE_DIR)/gse_tb.f: $(GATE_DIR)/patched
	printf '%s\n' $(GATE_LIST) > $@

# CASE/RUN.log, kept with its exit status and judged below
$(GATE_DIR)/%.log: $(GATE_DIR)/gse_tb.f $(GATE_BENCH)
	mkdir -p $(@D)
	$(GATE_RUN) +test=$(*F) $(call gate_defines,$(*D)) > $@.run 2>&1; echo "exit status $$?" >> $@.run
	mv $@.run $@

# One line a case and run with the first error. The target fails where the
# copy as it stands fails a run, where a case passes every run, or where a
# run ends without a BENCH line.
$(GATE_DIR)/pass: $(foreach case,on_time $(GATE_CASES),$(GATE_RUNS:%=$(GATE_DIR)/$(case)/%.log))
	@missed=; \
	for case in on_time $(GATE_CASES); do \
	  caught=no; \
	  for run in $(GATE_RUNS); do \
	    log=$(@D)/$$case/$$run.log; \
	    if grep -q '^BENCH FAIL' $$log; then \
	      verdict=FAIL; first=$$(grep -m 1 '^ERROR' $$log); caught=yes; \
	    elif grep -qx 'BENCH PASS' $$log && tail -n 1 $$log | grep -qx 'exit status 0'; then \
	      verdict=PASS; first=; \
	    else \
	      verdict=NONE; first=$$(grep -v '^exit status' $$log | tail -n 1); \
	      missed="$$missed, $$case $$run ended without a verdict"; \
	    fi; \
	    printf '%-12s %-12s %s%s\n' $$case $$run $$verdict "$${first:+  $$first}"; \
	    if [ $$case = on_time ] && [ $$verdict = FAIL ]; then \
	      missed="$$missed, $$run failed with the gates on time"; \
	    fi; \
	  done; \
	  if [ $$case != on_time ] && [ $$caught = no ]; then \
	    missed="$$missed, $$case failed no run"; \
	  fi; \
	done; \
	test -z "$$missed" || { echo "mistimed SRAM clock gates:$${missed#,}"; exit 1; }
	touch $@

# ============================================================================
# SRAM access counts
# ============================================================================

# The workload run with a macro model that counts each pin's rising edges,
# the reads and writes on them, and the core clock edges with an enable
# high. Where the SRAM wrapper holds the clock gates, every gated edge must
# come with its enable and every enable with its edge, so edges, accesses
# and requests are equal. Steps of a gated pin to x before reset are
# counted apart.
COUNT_DIR   = $(BUILD)/sram_counts
COUNT_MODEL = tests/sram_counts/fakeregfile_128x64.sv
COUNT_LIST  = $(patsubst tb/fakeregfile_128x64.sv,$(COUNT_MODEL),$(SIM_SOURCES))
COUNT_SRAM  = $(filter %/gse_sram.sv,$(SIM_SOURCES))
COUNT_BANKS = 8

.PHONY: sram_access_counts
sram_access_counts: $(COUNT_DIR)/pass

$(COUNT_DIR)/workload.log: $(COUNT_LIST) $(SIM_LIST)
	@test -n "$(filter tb/fakeregfile_128x64.sv,$(SIM_SOURCES))" \
	  || { echo "$(SIM_LIST) names no tb/fakeregfile_128x64.sv to count with"; exit 1; }
	mkdir -p $(@D)
	$(SIM) sim --threads 1 $(COUNT_LIST) $(CELL_MODELS) --top gse_tb +test=workload +period_ns=$(BENCH_PERIOD) \
	  > $@.run 2>&1; echo "exit status $$?" >> $@.run
	mv $@.run $@

# The table is written and printed before it is judged
$(COUNT_DIR)/pass: $(COUNT_DIR)/workload.log $(COUNT_SRAM)
	@rm -f $@
	@test -n "$(COUNT_SRAM)" || { echo "$(SIM_LIST) names no gse_sram.sv"; exit 1; }
	@gates=$$(grep -c '^  gse_clock_gate u_\(read\|write\)_gate ($$' $(COUNT_SRAM)); \
	case $$gates in \
	  0) gated=0 ;; \
	  2) gated=1 ;; \
	  *) echo "$(COUNT_SRAM) holds $$gates SRAM clock gates, expected 0 or 2"; exit 1 ;; \
	esac; \
	problems=$$(awk -v gated=$$gated -v banks=$(COUNT_BANKS) -v table=$(@D)/counts.txt ' \
	  /^BENCH PASS$$/ { passed = 1 } \
	  /^BENCH FAIL/   { failed = 1 } \
	  /^exit status / { status = $$3 } \
	  /^SRAM COUNTS / { \
	    name = $$3; sub(/^gse_tb\.dut\./, "", name); \
	    if (name in seen) { problem = problem "\n" name " reported twice" } \
	    seen[name] = 1; order[++count] = name; \
	    for (field = 4; field < NF; field += 2) value[name, $$field] = $$(field + 1) } \
	  END { \
	    format = "%-50s %7s %7s %7s %11s %11s\n"; \
	    printf "Workload run, SRAM clocks %s\n\n", gated ? "gated" : "ungated" > table; \
	    printf format, "instance", "cycles", "reads", "writes", "rclk edges", "wclk edges" > table; \
	    for (row = 1; row <= count; row++) { \
	      name = order[row]; \
	      printf format, name, value[name, "cycles"], value[name, "reads"], value[name, "writes"], \
	        value[name, "rclk_edges"], value[name, "wclk_edges"] > table; \
	      total["reads"] += value[name, "reads"]; \
	      total["writes"] += value[name, "writes"]; \
	      total["rclk_edges"] += value[name, "rclk_edges"]; \
	      total["wclk_edges"] += value[name, "wclk_edges"]; \
	      for (port = 1; port <= 2; port++) { \
	        pin = (port == 1) ? "rclk" : "wclk"; \
	        access = (port == 1) ? "reads" : "writes"; \
	        request = (port == 1) ? "read_requests" : "write_requests"; \
	        if (value[name, access] != value[name, request]) \
	          problem = problem sprintf("\n%s: %d %s of %d requests", name, value[name, access], access, value[name, request]); \
	        if (gated && value[name, pin "_edges"] != value[name, access]) \
	          problem = problem sprintf("\n%s: %d %s edges for %d %s, %d without the enable", name, \
	            value[name, pin "_edges"], pin, value[name, access], access, value[name, "idle_" pin "_edges"]); \
	      } \
	    } \
	    printf format, "total", "", total["reads"], total["writes"], total["rclk_edges"], total["wclk_edges"] > table; \
	    close(table); \
	    if (!passed || failed || status != "0") problem = problem "\nthe workload run did not end BENCH PASS"; \
	    if (count != banks) problem = problem sprintf("\n%d count lines, expected %d", count, banks); \
	    printf "%s", problem }' $<) || exit 1; \
	cat $(@D)/counts.txt; \
	test -z "$$problems" || { echo "SRAM access counts:$$problems"; exit 1; }
	touch $@

# ============================================================================
# Core reset across a commit
# ============================================================================

# The directed bench's commit_reset run sweeps long and short core resets
# across the apply of a commit. It must pass on the sources, and fail on a
# copy with each case's patch: retire, whose register domain retires a
# commit on an acknowledge that it sees while the core shows reset, and
# window, whose core takes the request at once when it leaves reset.
COMMIT_DIR   = $(BUILD)/commit_reset
COMMIT_CASES = retire window
COMMIT_RTL   = $(foreach file,$(SIM_SOURCES),$(if $(filter rtl/ %/rtl/,$(dir $(file))),$(file)))
COMMIT_BENCH = $(filter-out $(COMMIT_RTL) %/gse_tb.sv,$(SIM_SOURCES)) tests/gse_directed_tb.sv
COMMIT_RUN   = $(SIM) sim --threads 1 $(CELL_MODELS) --top gse_directed_tb +test=commit_reset +period_ns=$(BENCH_PERIOD)

.PHONY: commit_reset
commit_reset: $(COMMIT_DIR)/pass

$(COMMIT_DIR)/%/patched: $(COMMIT_RTL) $(SIM_LIST) tests/cases/commit_reset_%.patch
	rm -rf $(@D)
	mkdir -p $(@D)/rtl
	cp $(COMMIT_RTL) $(@D)/rtl/
	patch --no-backup-if-mismatch -d $(@D)/rtl -p2 < tests/cases/commit_reset_$*.patch
	touch $@

# Each run is kept with its exit status, and judged below
$(COMMIT_DIR)/mended.log: $(COMMIT_RTL) $(COMMIT_BENCH)
	mkdir -p $(@D)
	$(COMMIT_RUN) $(COMMIT_RTL) $(COMMIT_BENCH) > $@.run 2>&1; echo "exit status $$?" >> $@.run
	mv $@.run $@

$(COMMIT_DIR)/%.log: $(COMMIT_DIR)/%/patched $(COMMIT_BENCH)
	$(COMMIT_RUN) $(addprefix $(@D)/$*/rtl/,$(notdir $(COMMIT_RTL))) $(COMMIT_BENCH) > $@.run 2>&1; \
	  echo "exit status $$?" >> $@.run
	mv $@.run $@

$(COMMIT_DIR)/pass: $(COMMIT_DIR)/mended.log $(COMMIT_CASES:%=$(COMMIT_DIR)/%.log)
	@grep -h '^\(commit\|unload\): ' $(@D)/mended.log || true
	@grep -qx 'BENCH PASS' $(@D)/mended.log && tail -n 1 $(@D)/mended.log | grep -qx 'exit status 0' \
	  || { tail -n 20 $(@D)/mended.log; echo "commit_reset failed on the sources"; exit 1; }
	@echo "sources          PASS"
	@for case in $(COMMIT_CASES); do \
	  grep -q '^BENCH FAIL' $(@D)/$$case.log \
	    || { tail -n 20 $(@D)/$$case.log; echo "commit_reset did not fail on case $$case"; exit 1; }; \
	  printf '%-16s FAIL  %s\n' $$case "$$(grep -m 1 '^ERROR' $(@D)/$$case.log)"; \
	done
	touch $@
