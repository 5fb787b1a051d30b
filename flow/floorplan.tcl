# ============================================================================
# floorplan.tcl  Core, macros, regions, pins, taps and power grid
# ============================================================================

source flow/settings.tcl

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_libraries
read_verilog $netlist
link_design $top_module
read_constraints $sdc_file
source $platform/setRC.tcl
set_dont_use $dont_use_cells

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Core size
# ----------------------------------------------------------------------------

# The outline was fixed at RTL freeze, so a new netlist keeps the abstract.
# Every flop is counted as its scan twin, so the starting utilization is the
# one of the netlist that is placed.
set cell_area  0.0
set macro_area 0.0
set macros     {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $macro_master} {
    lappend macros $inst
    set macro_area [expr {$macro_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    continue
  }
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
if {[llength $macros] != $banks} {
  error "expected $banks $macro_master macros, found [llength $macros]"
}

set row_count [expr {round($core_height / $row_height)}]
if {$row_count % $row_group != 0} {
  error "the core height of $core_height um is not a whole number of row groups"
}
set columns      [expr {$banks / 2}]
set column_sites [expr {round($core_width / $columns / $site_width)}]
set column_width [expr {$column_sites * $site_width}]
if {abs($columns * $column_width - $core_width) > 0.001} {
  error "the core width of $core_width um is not a whole number of sites a column"
}
set slice_width [expr {$core_width / $lanes}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
set die_ux  [expr {$core_ux + $core_margin}]
set die_uy  [expr {$core_uy + $core_margin}]

puts [format "Cell area with scan %.1f um2, macros %.1f um2" $cell_area $macro_area]
puts [format "Core %.3f x %.3f um, %d rows, slices %.3f um, starting utilization %.2f%%" \
  $core_width $core_height $row_count $slice_width \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan \
  -die_area  [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] \
  -site $site
source $platform/openRoad/make_tracks.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The core is cut into one column for each pair of banks. Bank 2c sits at the
# west side of column c, mirrored, and bank 2c+1 at its east side, so both pin
# edges face the column middle and neighbouring columns meet back to back.
# Slice k owns the banks k * (banks / lanes) onward, and so the columns that
# hold them.
set ordered {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  if {![regexp $slice_pattern $name -> slice] || ![regexp {g_bank\[(\d+)\]} $name -> part]} {
    error "macro $name is outside every slice"
  }
  lappend ordered [list [expr {$slice * $banks / $lanes + $part}] [$inst getName]]
}
set ordered [lsort -integer -index 0 $ordered]

set macro_master_db [$db findMaster $macro_master]
set macro_width     [expr {[$macro_master_db getWidth] / double($dbu)}]
set macro_height    [expr {[$macro_master_db getHeight] / double($dbu)}]
set macro_y         [expr {$core_uy - $macro_height}]

# Each macro's pin column sits midway between two M5 tracks. With a track
# right over the pins, the router drops its vias onto them and meets the
# macro's own supply stripes 48 nm inside the edge.
set pin_geometry [lindex [[lindex [[$macro_master_db findMTerm [lindex $sram_clock_pins 0]] getMPins] 0] getGeometry] 0]
set pin_inset    [expr {([$pin_geometry xMin] + [$pin_geometry xMax]) / 2}]
set m5_tracks    [[$block findTrackGrid [[$db getTech] findLayer M5]] getGridX]
set m5_pitch     [expr {[lindex $m5_tracks 1] - [lindex $m5_tracks 0]}]
set m5_middle    [expr {[lindex $m5_tracks 0] + $m5_pitch / 2}]

set bank_strips [dict create]
for {set column 0} {$column < $columns} {incr column} {
  set column_x0 [expr {$core_lx + $column * $column_width}]
  set column_x1 [expr {$column_x0 + $column_width}]

  set west_x [expr {$column == 0 ? $column_x0 : $column_x0 + $macro_halo}]
  set east_x [expr {$column == $columns - 1 ? $column_x1 - $macro_width : $column_x1 - $macro_halo - $macro_width}]

  # Both move toward the column middle, by less than one track
  set west_pin [expr {round(($west_x + $macro_width) * $dbu) - $pin_inset}]
  set east_pin [expr {round($east_x * $dbu) + $pin_inset}]
  set west_x [expr {$west_x + (($m5_middle - $west_pin) % $m5_pitch) / double($dbu)}]
  set east_x [expr {$east_x - (($east_pin - $m5_middle) % $m5_pitch) / double($dbu)}]

  place_macro -macro_name [lindex $ordered [expr {2 * $column}] 1] -location [list $west_x $macro_y] -orientation MY -exact
  place_macro -macro_name [lindex $ordered [expr {2 * $column + 1}] 1] -location [list $east_x $macro_y] -orientation R0 -exact

  set west_strip [expr {$west_x + $macro_width + $macro_halo}]
  set east_strip [expr {$east_x - $macro_halo - $bank_strip_width}]
  dict set bank_strips [expr {2 * $column}]     [list $west_strip [expr {$west_strip + $bank_strip_width}]]
  dict set bank_strips [expr {2 * $column + 1}] [list $east_strip [expr {$east_strip + $bank_strip_width}]]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------

tapcell \
  -distance $tap_distance \
  -tapcell_master $tap_master \
  -endcap_master $tap_master \
  -halo_width_x $macro_halo \
  -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Slice and bank regions
# ----------------------------------------------------------------------------

# Registers join the bank or the slice that their name gives. Gates of a
# flat netlist carry no module name, so each joins the bank, the slice, or
# the port logic, that all its labelled neighbours belong to, over nets of
# moderate fanout. Labels spread one level a round from every side at once.
set labels [dict create]
set open_cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isFixed]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp $bank_pattern $name -> slice part]} {
    dict set labels $inst bank_[expr {$slice * $banks / $lanes + $part}]
  } elseif {[regexp $slice_pattern $name -> slice]} {
    dict set labels $inst $slice
  } elseif {[$master isSequential]} {
    dict set labels $inst port
  } else {
    lappend open_cells $inst
  }
}

for {set round 0} {$round < $label_rounds && [llength $open_cells] > 0} {incr round} {
  set still_open {}
  set found [dict create]
  foreach inst $open_cells {
    set seen [dict create]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getITermCount] > $label_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $labels $neighbour]} {
          dict set seen [dict get $labels $neighbour] 1
        }
      }
    }
    if {[dict size $seen] == 1} {
      dict set found $inst [lindex [dict keys $seen] 0]
    } else {
      lappend still_open $inst
    }
  }
  set labels [dict merge $labels $found]
  set open_cells $still_open
}

set strip_top [expr {$core_ly + $row_height * ceil($port_strip / $row_height)}]

set strip_y0 [expr {$macro_y - $bank_strip_below}]

proc region_box {region x0 y0 x1 y1} {
  set dbu $::dbu
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}

for {set slice 0} {$slice < $lanes} {incr slice} {
  set region [odb::dbRegion_create $block "slice_$slice"]
  set slice_x0 [expr {$core_lx + $slice * $slice_width}]
  set slice_x1 [expr {$slice_x0 + $slice_width}]
  region_box $region $slice_x0 $strip_top $slice_x1 $strip_y0

  set edges {}
  for {set bank [expr {$slice * $banks / $lanes}]} {$bank < ($slice + 1) * $banks / $lanes} {incr bank} {
    lappend edges [dict get $bank_strips $bank]
  }
  set x $slice_x0
  foreach edge [lsort -real -index 0 $edges] {
    region_box $region $x $strip_y0 [lindex $edge 0] $core_uy
    set x [lindex $edge 1]
  }
  region_box $region $x $strip_y0 $slice_x1 $core_uy
  odb::dbGroup_create $region "slice_$slice"
}

dict for {bank edge} $bank_strips {
  set region [odb::dbRegion_create $block "bank_$bank"]
  region_box $region [lindex $edge 0] $strip_y0 [lindex $edge 1] $core_uy
  odb::dbGroup_create $region "bank_$bank"
}

set members [dict create]
dict for {inst label} $labels {
  if {$label ne "port"} {
    set group [expr {[string match bank_* $label] ? $label : "slice_$label"}]
    [$block findGroup $group] addInst $inst
    dict incr members $group
  }
}
foreach group [lsort -dictionary [dict keys $members]] {
  puts "Region $group holds [dict get $members $group] cells"
}
puts "[llength $open_cells] cells are left to the port strip or between slices"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Ports by bus, least significant bit first
set buses [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    dict lappend buses $base [list $bit $name]
  } else {
    dict lappend buses $name [list 0 $name]
  }
}

proc ordered_pins {buses order} {
  set pins {}
  foreach base $order {
    if {![dict exists $buses $base]} {
      error "port $base is missing"
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
      lappend pins [lindex $bit 1]
    }
  }
  return $pins
}

set south_pins [ordered_pins $buses $south_order]
set west_pins  [ordered_pins $buses $west_order]

# A pin centre on the nearest track of its layer
proc on_track {block layer_name coordinate} {
  set dbu   [$block getDbUnitsPerMicron]
  set layer [[[$block getDb] getTech] findLayer $layer_name]
  set grid  [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set lines [$grid getGridX]
  } else {
    set lines [$grid getGridY]
  }
  set origin [lindex $lines 0]
  set step   [expr {[lindex $lines 1] - $origin}]
  set track  [expr {round(($coordinate * $dbu - $origin) / double($step))}]
  return [expr {($origin + $track * $step) / double($dbu)}]
}

# The placer notes every pin that it moves by half its length onto the edge.
suppress_message PPL 70

# South edge, west to east in station order
set south_x0   [expr {$core_lx + $pin_edge_margin}]
set south_step [expr {($core_width - 2 * $pin_edge_margin) / ([llength $south_pins] - 1)}]
set index 0
foreach pin $south_pins {
  set layer [lindex $south_layers [expr {$index % 2}]]
  set x [on_track $block $layer [expr {$south_x0 + $index * $south_step}]]
  place_pin -pin_name $pin -layer $layer -location [list $x 0] -force_to_die_boundary
  incr index
}

# West edge, north to south, below the westmost macro
set west_y0   [expr {$macro_y - $macro_halo - $pin_edge_margin}]
set west_step [expr {($west_y0 - $core_ly - $pin_edge_margin) / ([llength $west_pins] - 1)}]
set index 0
foreach pin $west_pins {
  set layer [lindex $west_layers [expr {$index % 2}]]
  set y [on_track $block $layer [expr {$west_y0 - $index * $west_step}]]
  place_pin -pin_name $pin -layer $layer -location [list 0 $y] -force_to_die_boundary
  incr index
}

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# SRAM grid
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
foreach {layer strap} [list M5 $sram_m5_strap M7 $sram_m7_strap] {
  add_pdn_stripe -grid sram -layer $layer \
    -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid sram -layers {M7 M8}

pdngen

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set_routing_layers -signal $signal_layers -clock $clock_layers

# ----------------------------------------------------------------------------
# Gates
# ----------------------------------------------------------------------------

check_macros
check_supplies
check_constraints

save_stage 1_floorplan
