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

# An input that still meets logic gets its buffer here. The core reset is
# one, since its net only reaches the synchronizer's asynchronous pins.
# Repairs take out buffers on paths with room to spare, so a net from a port
# to its one buffer is held. The clock ports get their buffers from the tree,
# and the scan enable its own.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$net getITermCount] == 0} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set base [regsub -all {\W} [$bterm getName] _]
    insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name ${base}_buffer -net_name ${base}_buffered
    puts "Port [$bterm getName] buffered by hand"
  }
  if {[[$bterm getNet] getITermCount] == 1} {
    set_dont_touch [get_nets [[$bterm getNet] getName]]
  }
}

repair_design
repair_tie_fanout -separation 1.0 TIELOx1_ASAP7_75t_R/L
repair_tie_fanout -separation 1.0 TIEHIx1_ASAP7_75t_R/H

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Added after repair, so that their tie nets stay shared within a cluster
source flow/spare_cells.tcl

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
