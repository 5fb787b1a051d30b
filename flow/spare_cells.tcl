# ============================================================================
# spare_cells.tcl  Spare cell clusters for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Cluster sites
# ----------------------------------------------------------------------------

# A cluster that would meet a macro or its halo moves sideways, to the
# nearer side of it.
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list \
      [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set step_x  [expr {[$core dx] / double($dbu) / $spare_columns}]
set step_y  [expr {[$core dy] / double($dbu) / $spare_rows}]

set sites {}
for {set row 0} {$row < $spare_rows} {incr row} {
  for {set column 0} {$column < $spare_columns} {incr column} {
    set x [expr {$core_x0 + ($column + 0.5) * $step_x}]
    set y [expr {$core_y0 + ($row + 0.5) * $step_y}]
    set half [expr {$spare_span / 2 + 0.5}]
    foreach keep $keep_outs {
      lassign $keep x0 y0 x1 y1
      if {$x + $half > $x0 && $x - $half < $x1 && $y + 1.0 > $y0 && $y - 1.0 < $y1} {
        set x [expr {$x - $x0 < $x1 - $x ? $x0 - $half : $x1 + $half}]
      }
    }
    lappend sites [list $x $y]
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Every input is tied low and every output is left open. The gates are held
# against repair, the flops are not, because the tree builder stops on a
# held flop.
proc spare_instance {master_name name x y} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    error "spare cell master $master_name is missing"
  }
  set inst [odb::dbInst_create $::block $master $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}

set spare_count 0
set index 0
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format "spare_%02d" $index]

  set gates {}
  foreach {kind master_name count} $spare_contents {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend gates [list "${prefix}_${kind}_$copy" $master_name]
    }
  }

  # Two rows of cells, about spare_span wide, centred on the site
  set x [expr {$site_x - $spare_span / 2}]
  set y $site_y
  set inputs {}
  set held {}
  foreach gate $gates {
    lassign $gate name master_name
    set inst [spare_instance $master_name $name $x $y]
    set x [expr {$x + [[$inst getMaster] getWidth] / double($dbu)}]
    if {$x > $site_x + $spare_span / 2} {
      set x [expr {$site_x - $spare_span / 2}]
      set y [expr {$y + $row_height}]
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {![[$inst getMaster] isSequential]} {
      lappend held $inst
    }
    incr spare_count
  }

  set tie_count [expr {([llength $inputs] + $spare_tie_loads - 1) / $spare_tie_loads}]
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    set inst [spare_instance $spare_tie "${prefix}_tie_$tie" $site_x [expr {$site_y - $row_height}]]
    set net [odb::dbNet_create $block "${prefix}_low_$tie"]
    [$inst findITerm L] connect $net
    foreach iterm [lrange $inputs [expr {$tie * $spare_tie_loads}] [expr {($tie + 1) * $spare_tie_loads - 1}]] {
      $iterm connect $net
    }
    lappend held $inst
    $net setDoNotTouch 1
    incr spare_count
  }

  # Held only once connected, since a held cell's pins cannot be connected
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  incr index
}

puts [format "Spare cells: %d in %d clusters, %.2f%% of %d cells" $spare_count [llength $sites] \
  [expr {100.0 * $spare_count / [llength [$block getInsts]]}] [llength [$block getInsts]]]

# Supplies of the new cells
global_connect
