# ============================================================================
# bank_reset_synth.tcl  Synthesis of one bank for its equivalence check
# ============================================================================

set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set threads  4
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

set_dont_use {SDF* DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# ============================================================================
# Rules
# ============================================================================

# The same register rules and clock gating as the block's synthesis
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ============================================================================
# Design
# ============================================================================

read_rtl -top gse_bank {*}$rtl_files
link_design

set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]

# The bank alone has no constraints file, so one core period stands in
synthesize -effort medium -period 1000 -stages $out_dir/stages
write_hints $out_dir/hints

write_register_record $out_dir/registers.tsv
report_cell_usage -flat > $out_dir/cell_usage.rpt

write_netlist $out_dir/gse_bank.v
