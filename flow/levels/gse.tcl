# ============================================================================
# gse.tcl  Level gse (releases 1.0 and 1.1): outline, package, spares, chains
# ============================================================================

set level_name      gse

# RTL package, which gives the lane count
set package_file    rtl/gse_pkg.sv

# Outline frozen with the RTL. The frozen netlist, its flops counted as
# scan twins, and the eight macros filled 53% of a 5:2 core, rounded to
# whole row groups and to whole sites in each of the four macro columns.
set core_width      223.128
set core_height     88.560
set utilization     0.53
set utilization_min 0.52
set utilization_max 0.54
set aspect_ratio    2.5

# A grid of 8 by 4 spare clusters leaves every point of the core within
# 18 um of one
set spare_columns   8
set spare_rows      4
set spare_reach     20.0

# Chain plan: the core flops in 16 chains, the register slave's in one
set core_chains     16
set register_chains 1
