# ============================================================================
# path_classes.tcl  Setup and hold slack by path class
# ============================================================================

foreach name {DESIGN_DB CLASS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL  $name is not set"
    exit 1
  }
}
set design_db  $::env(DESIGN_DB)
set report_out $::env(CLASS_REPORT)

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

# ----------------------------------------------------------------------------
# Design at both corners
# ----------------------------------------------------------------------------

# A stage before the clock tree is timed on placement estimates with ideal
# clocks, a later one on global routes with its tree, and the routed design
# on its extracted parasitics
set before_tree [expr {[info exists ::env(CLASS_PLACED)] && $::env(CLASS_PLACED) eq "1"}]
set spef_file   [expr {[info exists ::env(CLASS_SPEF)] ? $::env(CLASS_SPEF) : ""}]

open_stage $design_db {slow fast}
if {$spef_file ne ""} {
  read_spef $spef_file
  set ::clock_tree_built 1
  read_constraints $sdc_file
  set wires "extracted parasitics"
} elseif {$before_tree} {
  estimate_parasitics -placement
  set wires "placement estimates, ideal clocks"
} else {
  set_wire_rc -clock -layer $clock_wire_layer
  route_globally [file rootname $report_out]_congestion.rpt
  time_with_tree -global_routing
  set wires "global routes"
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

proc clean {name} {
  regsub {\$_[A-Za-z0-9_]+$} [string map {\\ {}} $name] {} name
  return $name
}

# The unit of a register or macro: its slice's lane or bank, or the top
# instance it sits in
proc unit_of {name} {
  if {[regexp {^(g_slice\[\d+\]\.u_slice\.(u_lane|g_bank\[\d+\]\.u_bank))\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(g_slice\[\d+\]\.u_slice)\.} $name -> unit]} {
    return $unit
  }
  set unit $name
  regexp {^([^.]+)\.} $name -> unit
  return $unit
}

proc port_group {port} {
  regsub {\[\d+\]$} $port {} base
  switch -glob -- $base {
    particle_* - result_* { return "port particle" }
    grid_*                { return "port grid" }
    scan_*                { return "port scan" }
    core_rst_n - hresetn  { return "reset" }
    default               { return "port register slave" }
  }
}

proc class_of {path_end} {
  set end_pin   [$path_end pin]
  set start_pin [get_property $path_end startpoint]
  set end_name  [clean [get_full_name $end_pin]]
  set start_name [clean [get_full_name $start_pin]]

  if {[get_property $end_pin is_port]} {
    return [port_group $end_name]
  }
  if {[get_property $start_pin is_port]} {
    return [port_group $start_name]
  }
  if {[get_property $end_pin lib_pin_name] in {SI SE}} {
    return "scan shift"
  }
  set start_cell [clean [get_full_name [$start_pin instance]]]
  set end_cell   [clean [get_full_name [$end_pin instance]]]
  if {[regexp {^u_(core|bus)_reset\.} $start_cell]} {
    return "reset"
  }
  if {[get_property [$end_pin instance] ref_name] eq $::macro_master ||
      [get_property [$start_pin instance] ref_name] eq $::macro_master} {
    return "SRAM pins"
  }
  set start_unit [unit_of $start_cell]
  set end_unit   [unit_of $end_cell]
  if {$start_unit ne $end_unit} {
    return "transport"
  }
  switch -glob -- $end_unit {
    *u_lane  { return "lane stages" }
    *u_bank  { return "accumulate loops and banks" }
    u_reduce { return "reduction" }
    default  { return "control, particle and grid units" }
  }
}

set classes {
  "lane stages" "transport" "reduction" "accumulate loops and banks" "SRAM pins" "reset"
  "port particle" "port grid" "port register slave" "port scan" "scan shift"
  "control, particle and grid units"
}

# Worst path of every endpoint, summed by class
proc tally {delay corner} {
  set table [dict create]
  foreach class $::classes {
    dict set table $class [list 1e9 0.0 0 0 "" ""]
  }
  foreach path_end [find_timing_paths -path_delay $delay -corner $corner \
                      -group_path_count 1000000 -endpoint_path_count 1] {
    set class [class_of $path_end]
    lassign [dict get $table $class] worst total failing count start end
    set slack [expr {[$path_end slack] * 1e12}]
    incr count
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
    if {$slack < $worst} {
      set worst $slack
      set start [clean [get_full_name [get_property $path_end startpoint]]]
      set end   [clean [get_full_name [$path_end pin]]]
    }
    dict set table $class [list $worst $total $failing $count $start $end]
  }
  return $table
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

say "Path classes of $design_db on $wires"
foreach {title delay corner} {"Setup at SS" max slow "Hold at SS" min slow "Hold at FF" min fast} {
  set table [tally $delay $corner]
  say ""
  say $title
  say [format "%-34s %9s %11s %8s %9s  %s" class "WNS ps" "TNS ps" failing endpoints "worst path"]
  foreach class $classes {
    lassign [dict get $table $class] worst total failing count start end
    if {$count == 0} {
      say [format "%-34s %9s %11s %8s %9d" $class - - - 0]
      continue
    }
    say [format "%-34s %9.1f %11.1f %8d %9d  %s -> %s" $class $worst $total $failing $count $start $end]
  }
}
finish 0
