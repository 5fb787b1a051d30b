# ============================================================================
# route.tcl  Fill, detailed route and routed timing
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/7_global_route.odb {slow fast}

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

# Detailed routing only starts from global routes that nearly meet setup.
route_globally $pnr_dir/8_congestion.rpt
time_with_tree -global_routing
report_corners {slow fast}
if {[worst_slack -max] < -$route_setup_floor} {
  error [format "setup misses by %.1f ps on global routes, beyond %.1f ps" [expr {-[worst_slack -max]}] $route_setup_floor]
}

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler go in ahead of the router, which then keeps its wires
# clear of their metal.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

proc route_details {} {
  file delete $::pnr_dir/8_route_drc.rpt
  detailed_route \
    -bottom_routing_layer $::route_bottom_layer \
    -top_routing_layer $::route_top_layer \
    -output_drc $::pnr_dir/8_route_drc.rpt \
    -verbose 1
}

# Violations left in the router's report, and the signal nets they name
proc route_violations {} {
  set file $::pnr_dir/8_route_drc.rpt
  if {![file exists $file]} {
    return [list 0 {}]
  }
  set report [open $file]
  set text [read $report]
  close $report
  set nets {}
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    if {$name ni {VDD VSS}} {
      lappend nets $name
    }
  }
  list [regexp -all -line {^\s*violation type} $text] [lsort -unique $nets]
}

route_details

# A few knots beside the macro pins can outlast every round. Their nets are
# taken up and routed once more around the rest.
set block [ord::get_db_block]
lassign [route_violations] violations nets
for {set attempt 0} {$violations > 0 && [llength $nets] > 0 && $attempt < $reroute_attempts} {incr attempt} {
  puts "Routing: $violations violations on [llength $nets] nets, routing them again"
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  route_details
  lassign [route_violations] violations nets
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set antennas [check_antennas]
check_placement -verbose
check_macros
check_supplies

puts "Routing: $violations violations left, $antennas antenna violations"

save_stage 8_route
write_verilog $pnr_dir/8_route.v

# ----------------------------------------------------------------------------
# Routed timing
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it comes after the database is
# written. ASAP7 has one set of extraction rules, which serves both corners.
extract_parasitics -ext_model_file $rc_rules
write_spef $pnr_dir/8_route.spef
read_spef -corner slow $pnr_dir/8_route.spef
read_spef -corner fast $pnr_dir/8_route.spef

set ::clock_tree_built 1
read_constraints $sdc_file
check_constraints
report_corners {slow fast}
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner fast
report_design_area
