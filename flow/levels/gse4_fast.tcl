# ============================================================================
# gse4_fast.tcl  Level gse4_fast (release 2.2): release 2.1 at 1.1 GHz
# ============================================================================

# Release 2.1's outline, spares, chains and gated SRAM branches
source [file join [file dirname [info script]] gse4_lp.tcl]

set level_name      gse4_fast

# Core clock period (ps) of the level's constraints, for the views check
set core_period     909.0

# Synthesis keeps release 2.1's stage budget of 791 ps under its 1.10 late
# derate: its own setup uncertainty falls by the 91 ps that the period does.
set synth_setup_uncertainty 39
