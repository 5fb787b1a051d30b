# ============================================================================
# check_floorplan.tcl  Placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl

set placed_def    $::env(PLACED_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
set spares_file   [expr {[info exists ::env(SPARES_USED)] ? $::env(SPARES_USED) : ""}]
set failures      0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-22s %s" $name $detail]
  } else {
    puts [format "FAIL  %-22s %s" $name $detail]
    incr ::failures
  }
}

set inputs [list $placed_def $floorplan_def]
if {$spares_file ne ""} {
  lappend inputs $spares_file
}
foreach file $inputs {
  if {![file exists $file]} {
    puts "FAIL  input                  $file is missing"
    exit 1
  }
}

foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
read_def $placed_def

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set die   [$block getDieArea]

proc micron_area {width height} {
  expr {double($width) * $height / ($::dbu * $::dbu)}
}

# ----------------------------------------------------------------------------
# Start utilization, from the floorplan after the scan swap
# ----------------------------------------------------------------------------

set cell_area 0.0
set file [open $floorplan_def]
set in_components 0
while {[gets $file line] >= 0} {
  if {[regexp {^COMPONENTS } $line]} {
    set in_components 1
  } elseif {[regexp {^END COMPONENTS} $line]} {
    break
  } elseif {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
    set master [$db findMaster $master_name]
    if {$master ne "NULL" && [$master getType] ne "CORE_WELLTAP"} {
      set cell_area [expr {$cell_area + [micron_area [$master getWidth] [$master getHeight]]}]
    }
  }
}
close $file
set start [expr {$cell_area / [micron_area [$core dx] [$core dy]]}]
result [expr {$start >= $utilization_min && $start <= $utilization_max}] start_utilization \
  [format "%.2f%%, cells as scan twins and macros, within %.0f%% to %.0f%%" [expr {100 * $start}] \
  [expr {100 * $utilization_min}] [expr {100 * $utilization_max}]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

proc microns {value} {
  expr {$value / double($::dbu)}
}

set ratio [expr {double([$core dx]) / [$core dy]}]
result [expr {abs($ratio / $aspect_ratio - 1) <= 0.03}] aspect_ratio \
  [format "core %.2f x %.2f um, %.3f to 1" [microns [$core dx]] [microns [$core dy]] $ratio]

# The frozen outline, to the database unit
set frozen [list [expr {round($core_margin * $dbu)}] [expr {round($core_margin * $dbu)}] \
  [expr {round(($core_margin + $core_width) * $dbu)}] [expr {round(($core_margin + $core_height) * $dbu)}]]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die_box  [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_frozen [list 0 0 [expr {[lindex $frozen 2] + round($core_margin * $dbu)}] \
  [expr {[lindex $frozen 3] + round($core_margin * $dbu)}]]
result [expr {$core_box eq $frozen && $die_box eq $die_frozen}] outline \
  [format "core %.3f x %.3f um, die %.3f x %.3f um, frozen at %.3f x %.3f um in a %.2f um margin" \
  [microns [$core dx]] [microns [$core dy]] [microns [$die dx]] [microns [$die dy]] \
  $core_width $core_height $core_margin]

set placed_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set placed_area [expr {$placed_area + [micron_area [$box getDX] [$box getDY]]}]
}
puts [format "INFO  %-22s %.2f%% after placement, taps included" utilization \
  [expr {100 * $placed_area / [micron_area [$core dx] [$core dy]]}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set slice_width  [expr {[$core dx] / double($lanes)}]
set column_width [expr {[$core dx] / double($banks / 2)}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
result [expr {[llength $macros] == $banks}] macro_count "[llength $macros] $macro_master"

set macro_faults {}
foreach inst $macros {
  set name [string map {\\ {}} [$inst getName]]
  set box  [$inst getBBox]
  if {![regexp $slice_pattern $name -> slice]} {
    lappend macro_faults "$name: no slice"
    continue
  }
  set slice_x0 [expr {[$core xMin] + $slice * $slice_width}]
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set column [expr {int(($centre - [$core xMin]) / $column_width)}]
  set column_mid [expr {[$core xMin] + ($column + 0.5) * $column_width}]
  set west [expr {$centre < $column_mid}]
  set orient [$inst getOrient]
  if {$west && $orient ne "MY" || !$west && $orient ne "R0"} {
    lappend macro_faults "$name: $orient on the [expr {$west ? "west" : "east"}] side"
  }
  if {[$box yMax] != [$core yMax]} {
    lappend macro_faults "$name: not flush with the north core edge"
  }
  if {[$box xMin] < $slice_x0 - 1 || [$box xMax] > $slice_x0 + $slice_width + 1} {
    lappend macro_faults "$name: outside slice $slice"
  }
  if {![string match FIRM [$inst getPlacementStatus]] && ![string match LOCKED [$inst getPlacementStatus]]} {
    lappend macro_faults "$name: placement status [$inst getPlacementStatus]"
  }
}
result [expr {[llength $macro_faults] == 0}] macro_orientation \
  [expr {[llength $macro_faults] ? [join $macro_faults "; "] : "banks 2c MY west, 2c+1 R0 east in each column, flush north"}]

# Keep-outs: no standard cell within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] macro_halo "$intruders cells within $macro_halo um of a macro"

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# Legalization after the regions are released may move a cell a little
# across a slice edge.
set tolerance [expr {2.0 * $dbu}]
set strays 0
set members 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp $slice_pattern [string map {\\ {}} [$inst getName]] -> slice]} {
    continue
  }
  incr members
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set slice_x0 [expr {[$core xMin] + $slice * $slice_width}]
  if {$x < $slice_x0 - $tolerance || $x > $slice_x0 + $slice_width + $tolerance} {
    incr strays
  }
}
result [expr {$members > 0 && $strays == 0}] slice_columns "$strays of $members slice cells outside their column"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc pin_box {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return $box
    }
  }
  return ""
}

set buses [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {![regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit 0
  }
  dict lappend buses $base [list $bit $bterm]
}

proc edge_faults {buses order edge layers} {
  set faults {}
  set previous_layer ""
  set previous_position ""
  foreach base $order {
    if {![dict exists $buses $base]} {
      lappend faults "$base missing"
      continue
    }
    foreach bit [lsort -integer -index 0 [dict get $buses $base]] {
      set bterm [lindex $bit 1]
      set box [pin_box $bterm]
      if {$box eq ""} {
        lappend faults "[$bterm getName] unplaced"
        continue
      }
      set layer [[$box getTechLayer] getName]
      set die [[$bterm getBlock] getDieArea]
      if {$edge eq "south"} {
        set on_edge [expr {[$box yMin] == [$die yMin]}]
        set position [$box xMin]
        set forward [expr {$previous_position eq "" || $position > $previous_position}]
      } else {
        set on_edge [expr {[$box xMin] == [$die xMin]}]
        set position [$box yMin]
        set forward [expr {$previous_position eq "" || $position < $previous_position}]
      }
      if {!$on_edge} {
        lappend faults "[$bterm getName] off the $edge edge"
      }
      if {$layer ni $layers || $layer eq $previous_layer} {
        lappend faults "[$bterm getName] on $layer"
      }
      if {!$forward} {
        lappend faults "[$bterm getName] out of order"
      }
      set previous_layer $layer
      set previous_position $position
    }
  }
  return $faults
}

foreach {edge order layers} [list south $south_order $south_layers west $west_order $west_layers] {
  set faults [edge_faults $buses $order $edge $layers]
  result [expr {[llength $faults] == 0}] "pins_$edge" \
    [expr {[llength $faults] ? [join [lrange $faults 0 9] "; "] : "in order, alternating [join $layers /]"}]
}

set listed [concat $south_order $west_order]
set unlisted {}
dict for {base bits} $buses {
  if {$base ni $listed} {
    lappend unlisted $base
  }
}
result [expr {[llength $unlisted] == 0}] pins_listed \
  [expr {[llength $unlisted] ? "not on an edge list: $unlisted" : "every port has its edge"}]

# Supply pins on the top mesh
set supply_faults {}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni {M8 M9}} {
          lappend supply_faults "[$net getName] on $layer"
        }
      }
    }
  }
}
result [expr {[llength $supply_faults] == 0}] supply_pins \
  [expr {[llength $supply_faults] ? [lsort -unique $supply_faults] : "M8 and M9 only"}]

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Each cluster holds the cells of spare_contents and the tie cells for their
# inputs. A spare that no change uses has every input on a tie net of its
# own cluster and every output open.
set expected [dict create]
set input_count 0
foreach {kind master_name count} $spare_contents {
  dict incr expected $master_name $count
  set master [$db findMaster $master_name]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr input_count $count
    }
  }
}
dict set expected $spare_tie [expr {($input_count + $spare_tie_loads - 1) / $spare_tie_loads}]

# Spares taken by a metal-only change, one instance name a line in the file
# that SPARES_USED names. Each must drive a net and have no input left on a
# tie net.
set used [dict create]
if {$spares_file ne ""} {
  set file [open $spares_file]
  foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name ne ""} {
      dict set used $name 0
    }
  }
  close $file
}

set clusters [dict create]
set spare_faults {}
set spare_total 0
set used_connected 0
set unused_tied 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name]} {
    continue
  }
  incr spare_total
  if {![regexp {^(spare_\d+)_} $name -> cluster]} {
    lappend spare_faults "$name: no cluster in its name"
    continue
  }
  dict lappend clusters $cluster $inst
  if {[[$inst getMaster] getName] eq $spare_tie} {
    continue
  }
  set listed [dict exists $used $name]
  if {$listed} {
    dict set used $name 1
  }
  set tied {}
  set open_pins {}
  set untied {}
  set connected {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend open_pins "$pin open"
      if {[$iterm isInputSignal]} {
        lappend untied "$name/$pin not tied in its cluster"
      }
    } elseif {[$iterm isInputSignal]} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne $spare_tie} {
        lappend connected "$pin on [$net getName]"
      } else {
        lappend tied "$pin on [$net getName]"
        if {![string match ${cluster}_* [[$driver getInst] getName]]} {
          lappend untied "$name/$pin not tied in its cluster"
        }
      }
    } else {
      lappend connected "$pin drives [$net getName]"
    }
  }

  if {$listed && ([llength $tied] || [llength $open_pins])} {
    lappend spare_faults "listed $name is not connected ([join [concat $tied $open_pins] ", "])"
  } elseif {$listed} {
    incr used_connected
  } elseif {[llength $connected]} {
    lappend spare_faults "unlisted $name is connected ([join $connected ", "])"
  } elseif {[llength $untied]} {
    set spare_faults [concat $spare_faults $untied]
  } else {
    incr unused_tied
  }
}

dict for {name found} $used {
  if {$found} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    lappend spare_faults "listed $name is no instance"
  } elseif {[[$inst getMaster] getName] eq $spare_tie} {
    lappend spare_faults "listed $name is a tie cell"
  } else {
    lappend spare_faults "listed $name is not a spare cell"
  }
}

set centres {}
dict for {cluster members} $clusters {
  set found [dict create]
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $members {
    dict incr found [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {[lsort -stride 2 [dict get $found]] ne [lsort -stride 2 [dict get $expected]]} {
    lappend spare_faults "$cluster holds [dict get $found]"
  }
  lappend centres [list [expr {$sum_x / [llength $members] / $dbu}] [expr {$sum_y / [llength $members] / $dbu}]]
}

# Reach over a 1 um grid of the core, outside the macros
set macro_boxes {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend macro_boxes [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set farthest 0.0
set farthest_at {}
for {set x [microns [$core xMin]]} {$x <= [microns [$core xMax]]} {set x [expr {$x + 1.0}]} {
  for {set y [microns [$core yMin]]} {$y <= [microns [$core yMax]]} {set y [expr {$y + 1.0}]} {
    set covered 0
    foreach box $macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
        set covered 1
      }
    }
    if {$covered || [llength $centres] == 0} {
      continue
    }
    set nearest inf
    foreach centre $centres {
      set nearest [expr {min($nearest, hypot($x - [lindex $centre 0], $y - [lindex $centre 1]))}]
    }
    if {$nearest > $farthest} {
      set farthest $nearest
      set farthest_at [format "%.0f, %.0f" $x $y]
    }
  }
}

set cluster_count [expr {$spare_columns * $spare_rows}]
set share [expr {100.0 * $spare_total / [llength [$block getInsts]]}]
set use_counts "$used_connected used and connected, $unused_tied unused with inputs tied and outputs open"
result [expr {[dict size $clusters] == $cluster_count && [llength $spare_faults] == 0}] spare_cells \
  [expr {[llength $spare_faults] ? "$use_counts; [join [lrange $spare_faults 0 4] "; "]" : \
  [format "%d cells in %d clusters, %.2f%% of %d cells, %s" \
  $spare_total [dict size $clusters] $share [llength [$block getInsts]] $use_counts]}]
result [expr {[llength $centres] > 0 && $farthest <= $spare_reach}] spare_reach \
  [format "every core point within %.1f um of a cluster (at %s), limit %.0f um" $farthest $farthest_at $spare_reach]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

proc layer_range_ok {range} {
  lassign [split $range -] low high
  set low  [string range $low 1 end]
  set high [string range $high 1 end]
  expr {$low >= 1 && $high <= 7 && $low <= $high}
}
result [expr {[layer_range_ok $signal_layers] && [layer_range_ok $clock_layers]}] routing_layers \
  "signal $signal_layers, clock $clock_layers"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

proc clock_port {net} {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_repeater {inst} {
  set master [[$inst getMaster] getName]
  expr {[string match BUF* $master] || [string match INV* $master] || [string match HB* $master]}
}

# The next scan input, or scan output port, that a net reaches through buffers
proc next_stage {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list flop $inst]
    } elseif {[is_repeater $inst]} {
      set found [concat $found [next_stage [[$inst findITerm Y] getNet]]]
    }
  }
  return $found
}

# A synchronizer's first stage takes D from a register of the other domain,
# through at most the gates of its synchronous reset.
proc source_flops {net depth} {
  if {$net eq "NULL" || $depth < 0 || [llength [$net getBTerms]] > 0} {
    return {}
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return {}
  }
  set inst [$driver getInst]
  if {[[$inst getMaster] isSequential]} {
    return [list $inst]
  }
  set flops {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set flops [concat $flops [source_flops [$iterm getNet] [expr {$depth - 1}]]]
    }
  }
  return $flops
}

proc first_stage {inst scan_flops} {
  set domain [dict get $scan_flops $inst]
  foreach source [source_flops [[$inst findITerm D] getNet] $::sync_depth] {
    if {[dict exists $scan_flops $source] && [dict get $scan_flops $source] ne $domain} {
      return 1
    }
  }
  return 0
}

# Spare flops are tied off and stay off the chains
set unscanned {}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]]} {
    continue
  }
  if {[string match SDF* $master]} {
    dict set scan_flops $inst [clock_port [[$inst findITerm CLK] getNet]]
  } elseif {[[$inst getMaster] isSequential] && ![string match ICG* $master] &&
            ![string match DFFASRHQN* $master] && ![[$inst getMaster] isBlock]} {
    lappend unscanned [$inst getName]
  }
}
result [expr {[llength $unscanned] == 0}] scan_swap \
  "[dict size $scan_flops] scan flops, [llength $unscanned] other flops besides the reset synchronizers"

set chain_count [expr {$core_chains + $register_chains}]
set seen [dict create]
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set domain [expr {$chain < $core_chains ? $core_clock : $register_clock}]
  set bterm [$block findBTerm "$scan_in_port\[$chain\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set ends ""
  while {$net ne "NULL"} {
    set next [next_stage $net]
    if {[llength $next] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    lassign [lindex $next 0] kind item
    if {$kind eq "port"} {
      set ends $item
      break
    }
    if {[dict exists $seen $item]} {
      lappend chain_faults "chain $chain meets [$item getName] twice"
      break
    }
    dict set seen $item $chain
    if {![dict exists $scan_flops $item] || [dict get $scan_flops $item] ne $domain} {
      lappend chain_faults "chain $chain crosses into [$item getName]"
    }
    set last $item
    incr length
    set net [[$item findITerm QN] getNet]
  }
  if {$ends ne "$scan_out_port\[$chain\]"} {
    lappend chain_faults "chain $chain ends at '$ends'"
  }
  if {$length > 0 && [first_stage $last $scan_flops]} {
    lappend chain_faults "chain $chain ends on synchronizer stage [$last getName]"
  }
  lappend lengths $length
}

set core_lengths [lrange $lengths 0 [expr {$core_chains - 1}]]
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
result [expr {[llength $chain_faults] == 0}] scan_chains \
  [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 9] "; "] : "$chain_count chains, each in one domain, lengths $lengths"}]
result [expr {[dict size $seen] == [dict size $scan_flops]}] scan_coverage \
  "[dict size $seen] of [dict size $scan_flops] scan flops on a chain"
result [expr {$spread <= 1}] scan_balance "core chains differ by $spread flops"

# Every clock gate opens in shift mode by its test enable, which reaches the
# scan_en port through buffers and an even number of inverters only. The
# timing repair of the clock tree stage puts inverter pairs into that tree.
proc from_scan_enable {net} {
  set inverted 0
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $::scan_enable} {
        return [expr {!$inverted}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match INV* $master]} {
      set inverted [expr {!$inverted}]
    } elseif {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

set gates 0
set closed {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  if {![from_scan_enable [[$inst findITerm SE] getNet]]} {
    lappend closed [$inst getName]
  }
}
result [expr {$gates > 0 && [llength $closed] == 0}] clock_gate_test \
  "[llength $closed] of $gates clock gates without the scan enable[expr {[llength $closed] ? ": [lrange $closed 0 2]" : ""}]"

puts [expr {$failures ? "FLOORPLAN CHECK FAIL ($failures)" : "FLOORPLAN CHECK PASS"}]
exit [expr {$failures ? 1 : 0}]
