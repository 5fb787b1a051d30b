# ============================================================================
# global_place.tcl  Timing-driven global placement
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/2_scan_swap.odb

global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

check_macros
check_supplies -floorplanning
check_constraints

save_stage 3_global_place
write_verilog $pnr_dir/3_global_place.v
