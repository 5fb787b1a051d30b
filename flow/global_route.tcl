# ============================================================================
# global_route.tcl  Global route and repair on routed wire estimates
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/6_cts.odb {slow fast}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

route_globally $pnr_dir/7_congestion.rpt

time_with_tree -global_routing
report_corners {slow fast}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's LEF states no antenna rules, so this finds nothing today.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  check_antennas
}

# ----------------------------------------------------------------------------
# Final routes and reports
# ----------------------------------------------------------------------------

# A full route over the repaired placement gives the guides for detailed
# routing and a congestion report that counts every net.
route_globally $pnr_dir/7_congestion.rpt

estimate_parasitics -global_routing
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_design_area
check_placement -verbose

check_macros
check_supplies
check_constraints

save_stage 7_global_route
