# ============================================================================
# scan_stitch.tcl  Scan chains by location, and the scan enable tree
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/3_global_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------

# A clock pin belongs to the port that its net reaches back through clock
# gates, buffers and inverters.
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

# Registers in the fan-in of a net, a few gates deep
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

set domains [dict create]
set clock_of [dict create]
# Chains hold rising-edge flops only, since they carry no lockup latches.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFL* $master]} {
    error "falling-edge scan flop [$inst getName] needs a chain with a lockup latch"
  }
  if {![string match SDFH* $master]} {
    continue
  }
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {$port ne $core_clock && $port ne $register_clock} {
    error "scan flop [$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst \
    [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  dict set clock_of $inst $port
}

# First stages of synchronizers take D from a register of the other domain,
# through at most the gates of their synchronous reset.
set first_stages [dict create]
dict for {inst port} $clock_of {
  foreach source [source_flops [[$inst findITerm D] getNet] $sync_depth] {
    if {[dict exists $clock_of $source] && [dict get $clock_of $source] ne $port} {
      dict set first_stages $inst 1
    }
  }
}
puts "[dict size $first_stages] synchronizer first stages found"

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Each chain takes one band of rows, east along its lower half and back west
# along its upper half, so that it starts and ends near the west edge.
proc chain_orders {flops count} {
  set flops [lsort -real -index 2 $flops]
  set total [llength $flops]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last  [expr {($chain + 1) * $total / $count - 1}]
    set band  [lrange $flops $first $last]
    set half  [expr {([llength $band] + 1) / 2}]
    set east  [lsort -real -index 1 [lrange $band 0 [expr {$half - 1}]]]
    set west  [lsort -real -decreasing -index 1 [lrange $band $half end]]
    set order {}
    foreach flop [concat $east $west] {
      lappend order [lindex $flop 0]
    }
    lappend chains $order
  }
  return $chains
}

# A chain never ends on a synchronizer's first stage.
proc move_end {order first_stages} {
  for {set index [expr {[llength $order] - 1}]} {$index > 0} {incr index -1} {
    if {![dict exists $first_stages [lindex $order $index]]} {
      break
    }
  }
  if {$index == [llength $order] - 1} {
    return $order
  }
  set flop  [lindex $order $index]
  set order [lreplace $order $index $index]
  return [linsert $order end $flop]
}

set chains {}
foreach chain [chain_orders [dict get $domains $core_clock] $core_chains] {
  lappend chains [move_end $chain $first_stages]
}
foreach chain [chain_orders [dict get $domains $register_clock] $register_chains] {
  lappend chains [move_end $chain $first_stages]
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {block inst} {
  set output [$inst findITerm QN]
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_qn"]
    $output connect $net
  }
  return $net
}

# Each scan flop drives QN only, so every stage inverts the shifted data.
set tied_nets [dict create]
set index 0
foreach chain $chains {
  set previous [port_net $block "$scan_in_port\[$index\]"]
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [output_net $block $flop]
  }

  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  set old_net  [$out_port getNet]
  if {$old_net ne "NULL"} {
    $out_port disconnect
    dict set tied_nets $old_net 1
  }
  $out_port connect $previous
  puts [format "Chain %2d: %5d flops, %s" $index [llength $chain] [dict get $clock_of [lindex $chain 0]]]
  incr index
}

# Tie cells that drove the scan outputs low before stitching
foreach net [dict keys $tied_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {[$net getITermCount] == 1 && $driver ne "NULL"} {
    odb::dbInst_destroy [$driver getInst]
  }
  if {[$net getITermCount] == 0} {
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------

# Loads are cut into groups of nearby pins along a serpentine of bands about
# one group high, and each group gets a buffer at its centre.
proc buffer_level {block net loads fanout master level} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set width  [expr {([$core xMax] - [$core xMin]) / double($dbu)}]
  set height [expr {([$core yMax] - [$core yMin]) / double($dbu)}]
  set band [expr {sqrt($fanout * $width * $height / [llength $loads])}]

  set points {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set row [expr {int($y / $dbu / $band)}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend points [list $iterm $x $y $row $key]
  }
  set points [lsort -integer -index 3 [lsort -real -index 4 $points]]

  set inputs {}
  set group 0
  for {set first 0} {$first < [llength $points]} {incr first $fanout} {
    set members [lrange $points $first [expr {$first + $fanout - 1}]]
    set name "scan_en_tree_${level}_$group"
    set buffer [odb::dbInst_create $block $master $name]

    # A net may not share its name with a cell, or the netlist does not read back
    set branch [odb::dbNet_create $block "${name}_net"]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $members {
      lassign $point iterm x y
      $iterm disconnect
      $iterm connect $branch
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    $buffer setLocation \
      [expr {round($sum_x / [llength $members])}] [expr {round($sum_y / [llength $members])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $branch
    lappend inputs [$buffer findITerm A]
    incr group
  }
  return $inputs
}

# Buffers and inverter pairs that timing-driven placement put on the enable
# are taken out first, so the tree below is built from the real loads.
proc enable_loads {net parity removed} {
  upvar $removed repeaters
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set inverts [string match INV* $master]
    if {$inverts || [string match BUF* $master] || [string match HB* $master]} {
      lappend repeaters $inst
      set branch [[$inst findITerm Y] getNet]
      if {$branch ne "NULL"} {
        set loads [concat $loads [enable_loads $branch [expr {$parity ^ $inverts}] repeaters]]
      }
    } elseif {$parity} {
      error "[$inst getName] takes the scan enable inverted"
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set enable_net [port_net $block $scan_enable]
set old_buffers {}
set loads [enable_loads $enable_net 0 old_buffers]
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $enable_net
}
foreach inst $old_buffers {
  set branch [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$branch ne "NULL" && [$branch getITermCount] == 0 && [llength [$branch getBTerms]] == 0} {
    odb::dbNet_destroy $branch
  }
}
puts "Scan enable: [llength $loads] loads, [llength $old_buffers] placement buffers removed"
set level 0
while {[llength $loads] > $scan_en_fanout} {
  set master [$db findMaster [lindex $scan_en_buffers [expr {min($level, [llength $scan_en_buffers] - 1)}]]]
  set loads [buffer_level $block $enable_net $loads $scan_en_fanout $master $level]
  puts "Scan enable level $level: [llength $loads] buffers"
  incr level
}

global_connect
check_supplies -floorplanning
check_constraints

save_stage 4_scan_stitch
write_verilog $pnr_dir/4_scan_stitch.v
