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

# A level may repair the register slave's inputs against an earlier launch
# than the constraints give, for the views check's model (see its settings)
if {[info exists eco_bus_hold_extra] && $eco_bus_hold_extra > 0} {
  set bus_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
  set_input_delay {*}[at_mean_arrival hclk] -min [expr {-$eco_bus_hold_extra}] $bus_inputs
  puts [format "ECO: register slave inputs repaired for a launch %.1f ps early" $eco_bus_hold_extra]
  report_checks -from $bus_inputs -path_delay min -corner slow -group_path_count 5 -format end -digits 1
}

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
