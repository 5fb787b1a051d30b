# ============================================================================
# tools.mk  Commands of the installed design tools
# ============================================================================

THREADS ?= 8

# Synthesis
SYNTH        = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# Placement and routing
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Simulation
SIM = poppy

# Equivalence
EQUIV = eqcheck
