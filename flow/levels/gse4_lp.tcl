# ============================================================================
# gse4_lp.tcl  Level gse4_lp (release 2.1): release 2.0 with its SRAM clocks
#              gated
# ============================================================================

# Release 2.0's outline, package check, spare grid and chain plan, so that
# the die, macro places, pins, power grid, spare grid and chains stay its own
source [file join [file dirname [info script]] gse4.tcl]

set level_name      gse4_lp

# Each SRAM clock pin sits behind a clock gate of its own in this level's
# sources. Its branch is tap, gate, driver, pin: the gate beside the macro
# drives only the driver, and the driver the 25 fF pin. The tap is taken far
# enough up the ungated tree that the gate and the driver fit before the
# branch reaches its target, about this much (ps) at FF.
set sram_clock_gates       1
set sram_gate_allowance    45

# The views check times the register slave's inputs through the block's
# timing model against a station clocked at the mean hclk arrival, and
# reads their hold about 10 ps tighter than the flow's timing does. On this
# level's layout haddr[1] kept only 5.1 ps in the flow and -4.8 ps in the
# views check, so the ECO stage repairs those inputs' hold against a
# station that launches this much (ps) earlier.
set eco_bus_hold_extra     15
