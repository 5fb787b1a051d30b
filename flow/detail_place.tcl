# ============================================================================
# detail_place.tcl  Port buffers, electrical repair and legal placement
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/4_scan_stitch.odb

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Slice regions
# ----------------------------------------------------------------------------

# The slice regions have placed their logic. They are released here because
# a region is closed to every cell outside its group, and repair and clock
# buffers join none.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
buffer_ports
repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area
report_checks -path_delay max -group_path_count 5 -format end -digits 1

check_macros
check_supplies
check_constraints

save_stage 5_detail_place
write_verilog $pnr_dir/5_detail_place.v
