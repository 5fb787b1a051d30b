# ============================================================================
# transport_paths.tcl  Reset tree, loops and transport paths of the budgets
# ============================================================================

# Reads a stage database at the slow corner with propagated clocks, and
# reports the worst setup path of each path class that the floorplan
# budgets name: the core reset tree, each bank's accumulate loop and its
# select, the particle register to the last slice's copy, the last lane to
# the reduction unit, and bank 0's registered read data to the unload FIFO. It also
# gives the SLVT share of the standard cells. With TRANSPORT_ROUTE=1 the
# nets are routed globally first and timed on those routes, else on
# placement estimates. A class without a path fails the report.

foreach name {DESIGN_DB TRANSPORT_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set design_db  $::env(DESIGN_DB)
set report_out $::env(TRANSPORT_REPORT)
set on_routes  [expr {[info exists ::env(TRANSPORT_ROUTE)] && $::env(TRANSPORT_ROUTE) eq "1"}]

source flow/settings.tcl

set report_lines {}
proc say {line} {
  puts $line
  lappend ::report_lines $line
}
proc finish {code} {
  file mkdir [file dirname $::report_out]
  set file [open $::report_out w]
  puts $file [join $::report_lines "\n"]
  close $file
  exit $code
}

if {![file isfile $design_db]} {
  say "FAIL  input $design_db is missing"
  finish 1
}
open_stage $design_db slow
set_wire_rc -clock -layer $clock_wire_layer
if {$on_routes} {
  route_globally [file rootname $report_out]_congestion.rpt
  time_with_tree -global_routing
  set wires "global routes"
} else {
  time_with_tree -placement
  set wires "placement estimates"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Procedures
# ----------------------------------------------------------------------------

proc clean {name} {
  regsub {\$_[A-Za-z0-9_]+$} [string map {\\ {}} $name] {} name
  return $name
}

# Registers (timer cells) whose flat name matches a pattern
proc registers_like {pattern} {
  set cells {}
  foreach cell [all_registers -cells] {
    if {[regexp $pattern [clean [get_full_name $cell]]]} {
      lappend cells $cell
    }
  }
  return $cells
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# Worst setup path from one set of cells or pins to another, shift paths
# (into SI or SE) left out: start, end, arrival, slack, and the distance
# from start to end in x and y
proc worst {from to} {
  set best ""
  set best_slack 1e9
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                      -group_path_count 400 -endpoint_path_count 1] {
    set end_pin [$path_end pin]
    if {[get_property $end_pin lib_pin_name] in {SI SE}} {
      continue
    }
    set slack [$path_end slack]
    if {$slack >= $best_slack} {
      continue
    }
    set best_slack $slack
    set start_pin [get_property $path_end startpoint]
    lassign [centre [sta::sta_to_db_inst [$start_pin instance]]] x0 y0
    lassign [centre [sta::sta_to_db_inst [$end_pin instance]]] x1 y1
    set best [list [clean [get_full_name [$start_pin instance]]] [clean [get_full_name $end_pin]] \
      [expr {[$path_end data_arrival_time] * 1e12}] [expr {$slack * 1e12}] \
      [expr {abs($x1 - $x0)}] [expr {abs($y1 - $y0)}]]
  }
  return $best
}

set failures {}
set rows {}
proc row {label from to} {
  if {[llength $from] == 0 || [llength $to] == 0} {
    lappend ::failures "$label: no start or no end found"
    return
  }
  set found [worst $from $to]
  if {$found eq ""} {
    lappend ::failures "$label: no path"
    return
  }
  lappend ::rows [concat [list $label] $found]
}

# ----------------------------------------------------------------------------
# Path classes
# ----------------------------------------------------------------------------

set last [expr {$lanes - 1}]
set reset_flop [registers_like {^u_core_reset\.u_second$}]
set bank_regs  [registers_like {u_bank\.}]

# Clock gate enables inside the core (every ICG but the register slave's)
set gate_enables {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && ![string match *u_regs* [$inst getName]]} {
    lappend gate_enables [get_pins "[string map {\\ {}} [$inst getName]]/ENA"]
  }
}

# The select's decode, apart from the reset that clears it
set other_regs {}
foreach cell [all_registers -cells] {
  if {[clean [get_full_name $cell]] ne "u_core_reset.u_second"} {
    lappend other_regs $cell
  }
}

row "core reset to bank registers"  $reset_flop $bank_regs
row "core reset to clock gate ENA"  $reset_flop $gate_enables
row "core reset to any register"    $reset_flop [all_registers -cells]

for {set bank 0} {$bank < $banks} {incr bank} {
  set slice [expr {$bank / ($banks / $lanes)}]
  set part  [expr {$bank % ($banks / $lanes)}]
  set prefix "^g_slice\\\[$slice\\\]\\.u_slice\\.g_bank\\\[$part\\\]\\.u_bank\\."
  set starts [registers_like "${prefix}(sum|sum_older|read_charge|addend_held|hit_copy)\\\["]
  row "bank $bank accumulate loop"  $starts [registers_like "${prefix}sum\\\["]
  # Below four lanes no write in flight can meet a read, and the select is
  # tied off in the RTL
  if {$lanes >= 4} {
    row "bank $bank loop select"      $other_regs [registers_like "${prefix}hit_copy\\\["]
  }
}

row "particle register to slice $last copy" [registers_like {^u_particle_in\.}] \
  [registers_like "^g_slice\\\[$last\\\]\\.u_slice\\.u_lane\\.s0_"]
row "lane $last to reduction unit" [registers_like "^g_slice\\\[$last\\\]\\.u_slice\\.u_lane\\."] \
  [registers_like {^u_reduce\.}]

# The bank registers the macro's word in read_value, which the grid port
# takes into its unload FIFO
row "bank 0 read data to unload FIFO" \
  [registers_like {^g_slice\[0\]\.u_slice\.g_bank\[0\]\.u_bank\.read_value\[}] \
  [registers_like {^u_grid_port\.entries}]

# ----------------------------------------------------------------------------
# Core reset fanout and SLVT share
# ----------------------------------------------------------------------------

# Loads of the core reset net and of the buffers and inverters that
# repair put on it
set reset_inst [sta::sta_to_db_inst [lindex $reset_flop 0]]
set open_nets {}
foreach iterm [$reset_inst getITerms] {
  if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    lappend open_nets [$iterm getNet]
  }
}
set reset_loads 0
set reset_register_loads 0
set reset_buffers 0
while {[llength $open_nets] > 0} {
  set net [lindex $open_nets 0]
  set open_nets [lrange $open_nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst   [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV)} $master]} {
      incr reset_buffers
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend open_nets [$out getNet]
        }
      }
      continue
    }
    incr reset_loads
    if {[[$inst getMaster] isSequential]} {
      incr reset_register_loads
    }
  }
}

set counts [dict create R 0 L 0 SL 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [lsearch -exact $physical_cells [$master getName]] >= 0} {
    continue
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> vt]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say "Design      $design_db"
say "Level       $level_name, $lanes lanes"
say "Corner      SS, clocks propagated, timed on $wires"
say ""
set header [format "%-36s %-44s %-56s %7s %7s %6s %6s" Path Start End Arrival Slack dX dY]
say "Worst setup path of each class (ps, um)"
say [string repeat - [string length $header]]
say $header
say [string repeat - [string length $header]]
foreach row $rows {
  lassign $row label start end arrival slack dx dy
  say [format "%-36s %-44s %-56s %7.1f %7.1f %6.1f %6.1f" $label $start $end $arrival $slack $dx $dy]
}
say [string repeat - [string length $header]]
say ""
say "Core reset net: $reset_buffers buffers and inverters, $reset_loads gate loads, $reset_register_loads of them registers"
say [format "Standard cells %d: SLVT %.1f%%, LVT %.1f%%, RVT %.1f%%" $cells \
  [expr {100.0 * [dict get $counts SL] / $cells}] [expr {100.0 * [dict get $counts L] / $cells}] \
  [expr {100.0 * [dict get $counts R] / $cells}]]
say [format "Worst setup slack %.1f ps, total negative slack %.1f ps" [worst_slack -max] [total_negative_slack -max]]

foreach failure $failures {
  say "FAIL  $failure"
}
finish [expr {[llength $failures] > 0}]
