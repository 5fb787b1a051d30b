# ============================================================================
# final.tcl  Final layout, netlist, abstract and parasitics
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/9_eco.odb

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir

# ----------------------------------------------------------------------------
# Layout, netlist and abstract
# ----------------------------------------------------------------------------

write_def $final_dir/gse.def
write_verilog -remove_cells $physical_cells $final_dir/gse.v
# The abstract obstructs each occupied layer over the whole block, so that a
# top routes nothing through it; the hand-off copy keeps M1 to M7 of these.
write_abstract_lef -bloat_occupied_layers $final_dir/gse.lef

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Extraction drops the router's patches, so it follows the DEF. ASAP7 has
# one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $rc_rules
write_spef $final_dir/gse_ss.spef
write_spef $final_dir/gse_ff.spef
