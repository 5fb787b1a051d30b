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

# The SRAM has one typical view, which serves both corners.
set fast_libs [string map {_SS_ _FF_} $slow_libs]

# Cells that no repair may use, as the platform bars them
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set banks           8

# The level's outline, RTL package, spare grid and chain plan come from a
# settings file of its own, which make names in LEVEL_SETTINGS
set level_settings [expr {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne "" ?
                          $::env(LEVEL_SETTINGS) : "flow/levels/gse.tcl"}]
source $level_settings

# The lane count is the level's RTL package's, so the floorplan follows it
set package_channel [open $package_file]
set package_text [read $package_channel]
close $package_channel
if {![regexp {localparam int LANES\s+= (\d+);} $package_text -> lanes]} {
  error "$package_file sets no LANES"
}
if {[info exists level_lanes] && $lanes != $level_lanes} {
  error "$package_file sets LANES = $lanes, and level $level_name is built at $level_lanes"
}
set site            asap7sc7p5t
set row_height      0.270
set site_width      0.054
set core_margin     2.160
set macro_halo      2.0
set port_strip      15.0
set tap_master      TAPCELL_ASAP7_75t_R
set tap_distance    25
set slice_pattern   {^[a-z]+_slice\[(\d+)\]}
set bank_pattern    {^[a-z]+_slice\[(\d+)\]\.u_slice\.g_bank\[(\d+)\]\.u_bank\.}

# Each bank's loop logic is held in a strip beside its macro's pin edge,
# from a little below the macro to the core's north edge
set bank_strip_width 10.0
set bank_strip_below 8.0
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

# M6 and M8 run alike, so M7 straps carry the current between them. At a
# 21.6 um pitch the east SRAM of slice 1 sat beyond the last M7 and M9 pair.
set m7_strap        {width 0.544 spacing 0.256 pitch 10.800 offset 5.000}
set m8_strap        {width 1.600 spacing 1.000 pitch 10.800 offset 5.000}
set m9_strap        {width 1.600 spacing 1.000 pitch 10.800 offset 5.000}

# Each SRAM draws 6 mW through its M4 stripes, so it gets its own dense M5
# and two M7 pairs of its own, tied into the core's M6 and M8.
set sram_m5_strap   {width 0.216 spacing 0.264 pitch 1.440 offset 0.300}
set sram_m7_strap   {width 0.544 spacing 0.256 pitch 4.000 offset 1.000}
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
set port_buffer     BUFx2_ASAP7_75t_R

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The level sets the grid of clusters and the reach of the nearest one. Each
# cluster holds the gates of a small metal-only fix and two flops.
set spare_span      6.0
set spare_contents {
  inv   INVx2_ASAP7_75t_R    2
  buf   BUFx2_ASAP7_75t_R    2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  aoi21 AOI21x1_ASAP7_75t_R  1
  oai21 OAI21x1_ASAP7_75t_R  1
  aoi22 AOI22x1_ASAP7_75t_R  1
  oai22 OAI22x1_ASAP7_75t_R  1
  xor2  XOR2x1_ASAP7_75t_R   1
  flop  DFFHQNx1_ASAP7_75t_R 2
}
set spare_tie       TIELOx1_ASAP7_75t_R
set spare_tie_loads 16

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The platform prices clock wires at 51 ohm/um, and the tree is routed on
# M5 and above at about 19.
set clock_wire_layer   M5
set clock_root_buffer  BUFx16f_ASAP7_75t_L
set clock_buffers      {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 24
set clock_cluster_span 30
set clock_max_skew     30

# SRAM clock pins leave the tree while it is built and join a branch of the
# register tree that reaches them this much (ps) ahead of their bank flops at
# FF, where the macro's hold binds. Buffers of about one step each make up
# the delay.
set sram_clock_pins    {rclk wclk}
set sram_clock_lead    20
set sram_clock_driver  BUFx12f_ASAP7_75t_L
set sram_clock_buffer  BUFx2_ASAP7_75t_R
set sram_buffer_step   8
set sram_buffer_limit  16

# Options of the installed tree builder, from the tool hooks
set cts_tool_args      {}

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

set setup_margin    0
set hold_margin     5

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Capacity kept back on each layer. M2 gives room for the pin access of the
# M1 cell pins, which all land on it, and M3 for the vias stacked up from it.
# The upper layers keep a little for the clock's wider rules, and the grid's
# own straps are already taken out of their capacity.
set route_adjustments {
  M2 0.50
  M3 0.30
  M4 0.20
  M5 0.20
  M6 0.20
  M7 0.20
}

# ----------------------------------------------------------------------------
# Detailed route and fill
# ----------------------------------------------------------------------------

# Largest setup miss (ps) on global routes from which detailed routing starts
set route_setup_floor  50

set route_bottom_layer M2
set route_top_layer    M7
set reroute_attempts   2
set rc_rules           $platform/rcx_patterns.rules

# Decap and filler in each threshold voltage, since a gap takes the implant
# of the cells beside it
set fill_cells {}
foreach vt {R L SL} {
  foreach base {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${base}_ASAP7_75t_$vt
  }
}

# Cells without logic, left out of the hand-off netlist
set physical_cells [concat $fill_cells [list $tap_master]]

# ----------------------------------------------------------------------------
# Shared steps
# ----------------------------------------------------------------------------

# SS or FF alone, or both as the corners slow and fast
proc read_libraries {{corners slow}} {
  if {[llength $corners] == 1} {
    foreach lib [set ::${corners}_libs] {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_libs] {
      read_liberty -corner $corner $lib
    }
  }
}

proc open_stage {db_file {corners slow}} {
  read_libraries $corners
  read_db $db_file
  read_constraints $::sdc_file
  source $::platform/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Clocks propagated, and port delays counted from the tree's mean arrival,
# which the constraints work out from the parasitics at hand
proc time_with_tree {args} {
  estimate_parasitics {*}$args
  set ::clock_tree_built 1
  read_constraints $::sdc_file
}

# Global route within the adjusted capacities. The router stops where a
# gcell edge runs over its real capacity. Edges over the adjusted capacity
# alone still have free tracks, and are counted for the record.
proc route_globally {report} {
  foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  file delete $report
  global_route -congestion_report_file $report -verbose
  set edges 0
  if {[file exists $report]} {
    set file [open $report]
    set edges [regexp -all -line {^\s*violation type} [read $file]]
    close $file
  }
  puts "Global route: $edges gcell edges over the adjusted capacity"
}

proc report_corners {corners} {
  foreach corner $corners {
    puts [format "Corner %-4s  setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps  TNS %10.1f ps" \
      $corner [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
      [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
  }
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

# ----------------------------------------------------------------------------
# Stage gates
# ----------------------------------------------------------------------------

# Every warning while the constraints are read stops the stage. A query that
# matches nothing is only a warning to the timer, and the constraint that
# holds it then does nothing. The capture runs its script in a scope of its
# own and may swallow an error, so the script names only globals and values.
# Messages of the first timing, which reading may start, can be let pass by
# the tool hooks.
set sdc_tolerated_messages {}

proc read_constraints {sdc} {
  set ::sdc_failed 1
  set ::sdc_result "the constraints were not read"
  with_output_to_variable messages \
    "set ::sdc_failed \[catch [list [list read_sdc $sdc]] ::sdc_result\]"
  puts -nonewline $messages
  if {$::sdc_failed} {
    error "$sdc: $::sdc_result"
  }
  set warnings 0
  foreach line [split $messages "\n"] {
    if {![regexp {^\[?(WARNING|ERROR|Warning|Error)} $line]} {
      continue
    }
    set tolerated 0
    foreach code $::sdc_tolerated_messages {
      if {[string first $code $line] >= 0} {
        set tolerated 1
      }
    }
    if {!$tolerated} {
      incr warnings
    }
  }
  if {$warnings > 0} {
    error "$sdc: $warnings warnings while reading the constraints"
  }
}

# Every endpoint timed, every register clocked, no loop. Two kinds of pin
# that have no path at all are let pass as unconstrained endpoints: scan
# inputs, which stay open until the chains are stitched, and input ports that
# drive nothing, which the router's timer lists once port delays follow the
# tree.
proc check_constraints {} {
  with_output_to_variable report { check_setup -verbose }

  set block [ord::get_db_block]
  set open_scan_inputs [dict create]
  foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SI]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
      dict set open_scan_inputs "[string map {\\ {}} [$inst getName]]/SI" 1
    }
  }
  # Spare flops have their clock tied low until a fix takes them
  set spare_clocks [dict create]
  foreach inst [$block getInsts] {
    set clock_pin [$inst findITerm CLK]
    if {![string match spare_* [$inst getName]] || $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver [[$clock_pin getNet] getFirstOutput]
    if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq $::spare_tie} {
      dict set spare_clocks "[$inst getName]/CLK" 1
    }
  }
  set idle_inputs [dict create]
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] eq "INPUT" && ($net eq "NULL" || [$net getITermCount] == 0)} {
      dict set idle_inputs [$bterm getName] 1
    }
  }

  set gaps {}
  set section ""
  foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> section]} {
      if {![string match "unconstrained endpoint*" $section] && ![string match "unclocked register*" $section]} {
        lappend gaps $line
      }
      continue
    }
    if {[string match "unconstrained endpoint*" $section] &&
        ([dict exists $open_scan_inputs $line] || [dict exists $idle_inputs $line])} {
      continue
    }
    if {[string match "unclocked register*" $section] && [dict exists $spare_clocks $line]} {
      continue
    }
    lappend gaps $line
  }

  puts "check_setup: [dict size $open_scan_inputs] open scan inputs, [dict size $idle_inputs] inputs that drive nothing,\
    [dict size $spare_clocks] spare flops tied off"
  if {[llength $gaps] > 0} {
    puts $report
    error "the constraints leave [llength $gaps] gaps (check_setup)"
  }
}

# Macros fixed, inside the core, on the manufacturing grid, with their pins
# on the tracks of their layer, and clear of one another's halo
proc check_macros {} {
  set block [ord::get_db_block]
  set tech  [[ord::get_db] getTech]
  set grid  [expr {max(1, [$tech getManufacturingGrid])}]
  set halo  [expr {round($::macro_halo * [$block getDbUnitsPerMicron])}]
  set core  [$block getCoreArea]
  set faults {}

  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {[llength $macros] == 0} {
    error "no macro found"
  }

  foreach inst $macros {
    set name [$inst getName]
    set box  [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "$name at ($x, $y) is off the manufacturing grid"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      set layer [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
      set tracks [$block findTrackGrid $layer]
      lassign [$iterm getAvgXY] found pin_x pin_y
      if {[$layer getDirection] eq "HORIZONTAL"} {
        set lines [$tracks getGridY]
        set position $pin_y
      } else {
        set lines [$tracks getGridX]
        set position $pin_x
      }
      set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
      if {($position - [lindex $lines 0]) % $step} {
        lappend faults "$name pin [[$iterm getMTerm] getName] is off the [$layer getName] tracks"
        break
      }
    }
    foreach other $macros {
      if {$other eq $inst} {
        continue
      }
      set keep [$other getBBox]
      if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
          [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
        lappend faults "$name overlaps [$other getName] or its halo"
      }
    }
  }

  foreach fault $faults {
    puts "Macro fault: $fault"
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro faults"
  }
  puts "Macros: [llength $macros] fixed, inside the core, on grid and clear of each other"
}

# Every supply pin on its own net, and each supply net in one piece. Until
# the cells are legal their rail pins miss the followpins, so the stages
# before legalization check the grid alone (-floorplanning).
proc check_supplies {args} {
  set faults {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type eq "POWER"} {
        set wanted VDD
      } elseif {$type eq "GROUND"} {
        set wanted VSS
      } else {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $faults] > 0} {
    puts "Supply pins off VDD or VSS: [lrange $faults 0 9]"
    error "[llength $faults] supply pins are not on their supply net"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args} connected] || $connected eq "0"} {
      error "supply net $net fails check_power_grid: $connected"
    }
  }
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
