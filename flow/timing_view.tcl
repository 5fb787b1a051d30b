# ============================================================================
# timing_view.tcl  Timing model or constraints of one corner and mode
# ============================================================================

source flow/settings.tcl

# One corner a session, or the model takes the other corner's delays
set corner $::env(VIEW_CORNER)
read_libraries $corner
read_db $pnr_dir/9_eco.odb
source $platform/setRC.tcl
read_spef $::env(VIEW_SPEF)

set ::clock_tree_built 1
read_constraints $::env(VIEW_SDC)

report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

if {[info exists ::env(VIEW_LIB)]} {
  set library [file rootname [file tail $::env(VIEW_LIB)]]
  write_timing_model -library_name $library -cell_name $top_module $::env(VIEW_LIB)
}
if {[info exists ::env(VIEW_SDC_OUT)]} {
  write_sdc $::env(VIEW_SDC_OUT)
}
