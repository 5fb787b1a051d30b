# ============================================================================
# eco.tcl  Timing repair on the routed database
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/8_route.odb {slow fast}

read_spef -corner slow $pnr_dir/8_route.spef
read_spef -corner fast $pnr_dir/8_route.spef
set ::clock_tree_built 1
read_constraints $sdc_file
report_corners {slow fast}

set setup_slack [worst_slack -max]
set hold_slack  [worst_slack -min]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Only the cells that repair adds or resizes move, and only their nets are
# routed again.
if {$setup_slack < 0 || $hold_slack < 0} {
  puts [format "ECO: setup %.1f ps, hold %.1f ps, repairing" $setup_slack $hold_slack]
  remove_fillers

  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental

  detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $route_top_layer \
    -output_drc $pnr_dir/9_eco_drc.rpt \
    -verbose 1

  filler_placement $fill_cells
  global_connect
} else {
  puts [format "ECO: setup %.1f ps, hold %.1f ps, nothing to repair" $setup_slack $hold_slack]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_placement -verbose
check_macros
check_supplies

save_stage 9_eco
write_verilog $pnr_dir/9_eco.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $pnr_dir/9_eco.spef
read_spef -corner slow $pnr_dir/9_eco.spef
read_spef -corner fast $pnr_dir/9_eco.spef
read_constraints $sdc_file
check_constraints
report_corners {slow fast}
