# ============================================================================
# sim.mk  Testbench runs in the simulator
# ============================================================================

SIM_DIR  = $(BUILD)/sim
SIM_LIST = tb/gse_tb.f

# poppy runs the kit's own models of the instantiated cells
CELL_MODELS ?= $(PLATFORM)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

BENCH_RUNS   = workload forwarding backpressure transfers commits load_unload \
               core_reset paused_reset reset_edge registers edges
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
	grep -h '^FIGURE\|^DR-' $(SIM_DIR)/$*.log || true
	touch $@

# Four states from power-on, so an unreset control flop shows as x
$(SIM_DIR)/xcheck.pass: $(XCHECK_SOURCES)
	mkdir -p $(@D)
	$(SIM) sim --threads 1 $(XCHECK_SOURCES) $(CELL_MODELS) --top gse_xcheck_tb \
	  > $(SIM_DIR)/xcheck.log 2>&1 || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	tail -n 1 $(SIM_DIR)/xcheck.log | grep -qx 'BENCH PASS' || { tail -n 20 $(SIM_DIR)/xcheck.log; exit 1; }
	touch $@
