# ============================================================================
# gse4.tcl  Level gse4 (release 2.0): outline, package, spares, chains
# ============================================================================

set level_name      gse4
set level_lanes     4

# RTL package of the copy of the sources that make writes for the level
if {![info exists ::env(LEVEL_SOURCES)] || $::env(LEVEL_SOURCES) eq ""} {
  error "level gse4 reads its sources' copy, and LEVEL_SOURCES is not set"
}
set package_file    [file join $::env(LEVEL_SOURCES) gse_pkg.sv]

# Outline from the level's first synthesis: 13,816.7 um2 of cells with every
# flop counted as its scan twin, and 2,248 um2 of macros, at 53% of a 5:2
# core, rounded to whole row groups (51 of 2.16 um) and to whole sites in
# each of the four slices (1,274 sites of 0.054 um)
set core_width      275.184
set core_height     110.160
set utilization     0.53
set utilization_min 0.52
set utilization_max 0.54
set aspect_ratio    2.5

# A grid of 10 by 5 spare clusters at release 1.0's density leaves every
# point of the core within 18 um of one
set spare_columns   10
set spare_rows      5
set spare_reach     20.0

# Chain plan: the core flops in 16 chains, the register slave's in one, so
# the ports stay release 1.0's
set core_chains     16
set register_chains 1
