# ============================================================================
# equiv.mk  Equivalence of the last netlist to the RTL
# ============================================================================

# eqcheck refuses paths through links and inputs in its own folder, so each
# job runs in the real folder with its inputs one level below.
EQUIV_DIR = $(realpath $(BUILD))/equiv

EQUIV_LIBS = $(foreach flavour,LVT RVT SLVT,$(foreach group,INVBUF SIMPLE AO OA SEQ, \
               $(wildcard $(PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(flavour)_SS_nldm_2*))) \
             $(PLATFORM)/lib/NLDM/fakeregfile_128x64.lib

PLACED_NETLIST = $(PNR_DIR)/5_detail_place.v

# The placed netlist is written beside the last stage's database
$(PLACED_NETLIST): $(PNR_DIR)/5_detail_place.odb ;

# Scan outputs are taken off both designs, and scan_en is held low, so the
# stitched chains are compared in functional mode.
# $(1) job name, $(2) netlist
define equiv_job
$(EQUIV_DIR)/$(1)/pass: $(2) $(SYNTH_DIR)/gse.v $(RTL_FILES) tools/equiv.yaml tools/drop_output.tcl
	rm -rf $$(@D)
	mkdir -p $$(@D)/in
	$(SYNTH) ref --top gse $(EQUIV_LIBS:%=--lib %) --remove-port scan_out \
	  --findings $$(@D)/in/ref.findings -o $$(@D)/in/ref.v $(RTL_FILES) > $$(@D)/ref.log 2>&1 \
	  || { tail -n 30 $$(@D)/ref.log; exit 1; }
	grep -E '^(x|undriven|full_case|parallel_case) ' $$(@D)/in/ref.findings || true
	tclsh tools/drop_output.tcl $(2) $$(@D)/in/netlist.v scan_out
	cp -r $(SYNTH_DIR)/hints $$(@D)/in/hints
	sed -e "s|@LIBERTY@|$(subst $(eval) ,$(comma) ,$(EQUIV_LIBS:%='%'))|" -e "s|@THREADS@|$(THREADS)|" \
	  tools/equiv.yaml > $$(@D)/job.yaml
	cd $$(@D) && $(EQUIV) --config job.yaml > run.log 2>&1 || { tail -n 20 run.log; exit 1; }
	grep Verdict $$(@D)/run.log
	touch $$@
endef

comma := ,

$(eval $(call equiv_job,synth,$(SYNTH_DIR)/gse.v))
$(eval $(call equiv_job,place,$(PLACED_NETLIST)))

.PHONY: equiv equiv_synth
equiv:       $(EQUIV_DIR)/place/pass
equiv_synth: $(EQUIV_DIR)/synth/pass
