# ============================================================================
# settings.tcl  Layout sizes and settings by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set platform   $::env(PLATFORM)
set pnr_dir    $::env(PNR_DIR)
set netlist    $::env(NETLIST)
set sdc_file   $::env(SDC_FILE)
set top_module gse

set tech_lef   $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs  [list \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_128x64
set macro_lef    $platform/lef/$macro_master.lef

set lib_dir   $platform/lib/NLDM
set slow_libs {}
foreach vt {R L SL} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
}
lappend slow_libs $lib_dir/$macro_master.lib

# Cells that no repair may use, as the platform bars them
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set utilization     0.53
set aspect_ratio    2.5
set lanes           4
set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set core_margin     2.160
set macro_halo      2.0
set port_strip      15.0
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set slice_pattern   {^[a-z]+_slice\[(\d+)\]}
set label_rounds    20
set label_fanout    32

# Rows come in groups of eight (2.16 um) so that the north core edge, and the
# macros flush with it, stay on the 48 nm M4 track grid of the macro pins.
set row_group       8

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set south_layers    {M5 M7}
set west_layers     {M4 M6}
set pin_edge_margin 3.0

set south_order {
  particle_valid particle_ready particle_data
  result_valid result_ready result_data
  grid_load_valid grid_load_ready grid_load_data
  grid_unload_valid grid_unload_ready grid_unload_data
}
set west_order {
  hsel haddr htrans hwrite hsize hwdata hready hreadyout hresp hrdata
  hclk core_clk hresetn core_rst_n
  scan_en scan_in scan_out
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set m5_strap        {width 0.120 spacing 0.072 pitch 5.400 offset 0.300}
set m6_strap        {width 0.288 spacing 0.096 pitch 5.400 offset 0.513}

# M6 and M8 run alike, so sparse M7 straps carry the current between them.
set m7_strap        {width 0.544 spacing 0.256 pitch 21.600 offset 5.000}
set m8_strap        {width 1.600 spacing 1.000 pitch 21.600 offset 5.000}
set m9_strap        {width 1.600 spacing 1.000 pitch 21.600 offset 5.000}
set m6_m7_cut_pitch 0.078
set m8_m9_cut_pitch 0.114

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers   M2-M7
set clock_layers    M4-M7

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Plain flop to its mux-scan twin. A flop with Q rather than QN gets an
# inverter on D, because every ASAP7 scan flop drives QN only.
set scan_twins {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
  DFFHQx4  SDFHx4
  DFFLQNx1 SDFLx1
  DFFLQNx2 SDFLx2
  DFFLQNx3 SDFLx3
  DFFLQx4  SDFLx4
}
set scan_enable     scan_en
set scan_in_port    scan_in
set scan_out_port   scan_out
set core_chains     16
set register_chains 1
set core_clock      core_clk
set register_clock  hclk
set sync_depth      2
set scan_inverter   INVx1_ASAP7_75t_R
set scan_en_fanout  24
set scan_en_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density   0.60

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
}

proc open_stage {db_file} {
  read_libraries
  read_db $db_file
  read_sdc $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc scan_twin {master_name} {
  if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_twins $base]} {
    return ""
  }
  return "[dict get $::scan_twins $base]_$suffix"
}

set stage_start [clock milliseconds]

proc save_stage {name} {
  write_db  $::pnr_dir/$name.odb
  write_def $::pnr_dir/$name.def
  puts [format "Stage %s took %.1f s" $name [expr {([clock milliseconds] - $::stage_start) / 1000.0}]]
}

# Tool hooks
if {[file exists tools/pnr_hooks.tcl]} {
  source tools/pnr_hooks.tcl
}
