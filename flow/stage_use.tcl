# ============================================================================
# stage_use.tcl  Worst path of every lane stage
# ============================================================================

set report_lines {}
set report_file  [expr {[info exists ::env(STAGE_USE_REPORT)] ? $::env(STAGE_USE_REPORT) : ""}]

proc say {line} {
  puts $line
  lappend ::report_lines $line
}

proc finish {code} {
  if {$::report_file ne ""} {
    file mkdir [file dirname $::report_file]
    set file [open $::report_file w]
    puts $file [join $::report_lines "\n"]
    close $file
  }
  exit $code
}

proc fail {line} {
  say "FAIL  $line"
  finish 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

foreach name {DESIGN_FILE SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set spef_file   [expr {[info exists ::env(SPEF_FILE)] ? $::env(SPEF_FILE) : ""}]

foreach file [list $design_file $::env(SDC_FILE) $spef_file] {
  if {$file ne "" && (![file isfile $file] || ![file readable $file])} {
    fail "input $file is missing or unreadable"
  }
}

# The settings read these names, which only the layout stages use
if {![info exists ::env(PLATFORM)]} {
  set ::env(PLATFORM) $::env(FLOW_HOME)/platforms/asap7
}
foreach {name value} [list PNR_DIR [file dirname $design_file] NETLIST $design_file] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
source flow/settings.tcl

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# ----------------------------------------------------------------------------
# Design and constraints
# ----------------------------------------------------------------------------

read_libraries

set design_kind [string tolower [file extension $design_file]]
if {$design_kind ne ".odb"} {
  foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
    read_lef $lef
  }
}
switch -- $design_kind {
  .def {
    set status [catch {read_def $design_file} message]
  }
  .odb {
    set status [catch {read_db $design_file} message]
  }
  .v {
    set status [catch {read_verilog $design_file; link_design $top_module} message]
  }
  default {
    fail "input $design_file is neither DEF, ODB nor Verilog"
  }
}
if {$status || [ord::get_db_block] eq "NULL"} {
  fail "input $design_file could not be read: $message"
}

# Ideal clocks until the tree is built, as the flow's own stages have them
set clock_tree_built [expr {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)}]
if {[catch {read_sdc $sdc_file} message]} {
  fail "constraints $sdc_file could not be read: $message"
}

source $platform/setRC.tcl
if {$spef_file ne ""} {
  if {[catch {read_spef $spef_file} message]} {
    fail "parasitics $spef_file could not be read: $message"
  }
  set wires "extracted ($spef_file)"
} elseif {$design_kind eq ".v"} {
  set wires "none, netlist without placement"
} else {
  estimate_parasitics -placement
  set wires "estimated from placement"
}

# ----------------------------------------------------------------------------
# Registers by lane and stage
# ----------------------------------------------------------------------------

# Synthesis flattens the hierarchy into names such as
# g_slice[2].u_slice.u_lane.s3_base[4]$_DFF_P_, and a later netlist may use
# the slash divider, so both are accepted.
set lane_pattern   {^(.*)[./]u_lane[./]s([0-9]+)_}
set reduce_pattern {(^|[./])u_reduce[./]}
set port_pattern   {(^|[./])u_particle_in[./]}
set config_pattern {(^|[./])u_control[./]cfg_}

set lane_registers {}
set reduce_registers {}
set port_registers {}
set config_registers {}
set slice_of {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {[regexp $lane_pattern $name -> slice stage]} {
    set cells [expr {[dict exists $lane_registers $slice $stage] ? [dict get $lane_registers $slice $stage] : {}}]
    dict set lane_registers $slice $stage [lappend cells $cell]
    dict set slice_of $name $slice
  } elseif {[regexp $reduce_pattern $name]} {
    lappend reduce_registers $cell
  } elseif {[regexp $port_pattern $name]} {
    lappend port_registers $cell
  } elseif {[regexp $config_pattern $name]} {
    lappend config_registers $cell
  }
}
if {[dict size $lane_registers] == 0} {
  fail "no lane register found in $design_file"
}

# Stage 0 holds the lane's copy of the particle and the configuration, which
# the port register and the control load from the south strip
set copy_stage 0
set copy_registers {}
dict for {slice stages} $lane_registers {
  if {[dict exists $stages $copy_stage]} {
    lappend copy_registers {*}[dict get $stages $copy_stage]
  }
}

proc lane_number {slice} {
  if {[regexp {\[([0-9]+)\][^\[]*$} $slice -> number]} {
    return $number
  }
  return $slice
}

set slices [lsort -command {apply {{a b} {
  expr {[lane_number $a] - [lane_number $b]}
}}} [dict keys $lane_registers]]

set all_lane {}
dict for {slice stages} $lane_registers {
  dict for {stage cells} $stages {
    lappend all_lane {*}$cells
  }
}

# ----------------------------------------------------------------------------
# Path queries
# ----------------------------------------------------------------------------

proc register_of {pin} {
  set name [get_full_name [$pin instance]]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

proc local_name {name slice} {
  set prefix [string length $slice]
  if {[string equal -length $prefix $slice $name]} {
    return [string range $name [expr {$prefix + 1}] end]
  }
  return $name
}

proc slice_of_pin {pin} {
  set name [get_full_name [$pin instance]]
  if {[dict exists $::slice_of $name]} {
    return [dict get $::slice_of $name]
  }
  return ""
}

# The scan chains join registers of one stage through the scan inputs of
# the mux-scan flops. Those shift paths are not lane stages, so paths that
# end on them are skipped.
set scan_pins {SI SE}

# Latest arrival per key, which the caller derives from the start and end
# pins. Only the worst path into each endpoint is looked at.
proc worst_paths {from to key_command} {
  set ends [find_timing_paths -from $from -to $to -path_delay max \
    -group_path_count [expr {4 * [llength $to]}] -endpoint_path_count 1]
  set worst {}
  foreach path_end $ends {
    set start [get_property $path_end startpoint]
    set end   [$path_end pin]
    if {[get_property $end lib_pin_name] in $::scan_pins} {
      continue
    }
    set key   [{*}$key_command $start $end]
    if {$key eq ""} {
      continue
    }
    set arrival [expr {[$path_end data_arrival_time] * 1e12}]
    if {![dict exists $worst $key] || $arrival > [lindex [dict get $worst $key] 0]} {
      set period [expr {[[$path_end target_clk] period] * 1e12}]
      dict set worst $key [list $arrival $period $start $end]
    }
  }
  return $worst
}

proc same_lane_stage {start end} {
  set slice [slice_of_pin $end]
  if {$slice eq "" || [slice_of_pin $start] ne $slice} {
    return ""
  }
  regexp $::lane_pattern [get_full_name [$end instance]] -> slice stage
  return [list $slice $stage]
}

proc lane_start {start end} {
  return [slice_of_pin $start]
}

proc end_slice {start end} {
  return [slice_of_pin $end]
}

# ----------------------------------------------------------------------------
# Lane stages
# ----------------------------------------------------------------------------

set floor_share   0.70
set ceiling_share 0.88

say "Design      $design_file"
say "Constraints $sdc_file"
say "Wires       $wires"
say "Clocks      [expr {$clock_tree_built ? "propagated" : "ideal"}]"
say "Lanes       [llength $slices], [llength $all_lane] lane registers"
say ""

set stage_paths [worst_paths $all_lane $all_lane same_lane_stage]

set header [format "%-5s %-16s %-34s %-34s %8s %6s" Lane Stage Start End "Arrival" Share]
set rule   [string repeat - [string length $header]]
say "Lane stages, worst register-to-register path inside each lane (ps)"
say $rule
say $header
say $rule

set failures {}
set notes    {}
set stage_sets {}
foreach slice $slices {
  set lane [lane_number $slice]
  set stages [lsort -integer [dict keys [dict get $lane_registers $slice]]]
  if {[lindex $stages 0] != $copy_stage} {
    lappend failures "lane $lane has no stage $copy_stage copy register"
  }
  set timed {}
  foreach stage $stages {
    if {$stage == $copy_stage} {
      say [format "%-5s %-16s %s" $lane $stage "particle and configuration copy, see the transport paths"]
      continue
    }
    if {![dict exists $stage_paths [list $slice $stage]]} {
      lappend failures "lane $lane stage $stage has no path from a lane register"
      continue
    }
    lassign [dict get $stage_paths [list $slice $stage]] arrival period start end
    set share [expr {$arrival / $period}]
    say [format "%-5s %-16s %-34s %-34s %8.1f %5.1f%%" $lane $stage \
      [local_name [register_of $start] $slice] [local_name [register_of $end] $slice] \
      $arrival [expr {100 * $share}]]
    lappend timed $stage
    if {$share < $floor_share} {
      lappend failures [format "lane %s stage %s worst path %.1f ps is below %.0f%% of the period (%.0f ps)" \
        $lane $stage $arrival [expr {100 * $floor_share}] [expr {$floor_share * $period}]]
    } elseif {$share > $ceiling_share} {
      lappend notes [format "lane %s stage %s worst path %.1f ps is above %.0f ps" \
        $lane $stage $arrival [expr {$ceiling_share * $period}]]
    }
  }
  if {[llength $timed] == 0} {
    lappend failures "lane $lane has no stage with a path inside the lane"
  }
  dict set stage_sets $lane $timed
}
say $rule

# Every lane is one instance of the same module, so a lane whose stages
# differ from the others has lost registers.
set reference [lindex [dict values $stage_sets] 0]
dict for {lane timed} $stage_sets {
  if {$timed ne $reference} {
    lappend failures "lane $lane has stages {$timed}, other lanes {$reference}"
  }
}

# ----------------------------------------------------------------------------
# Transport paths
# ----------------------------------------------------------------------------

if {[llength $copy_registers] == 0} {
  lappend failures "no lane copy register found"
} elseif {[llength $port_registers] == 0 || [llength $config_registers] == 0} {
  lappend failures "no particle port or applied configuration register found"
} else {
  set port_in   [worst_paths $port_registers $copy_registers end_slice]
  set config_in [worst_paths $config_registers $copy_registers end_slice]
}
if {[llength $reduce_registers] == 0} {
  lappend failures "no reduction unit register found"
} else {
  set lane_out [worst_paths $all_lane $reduce_registers lane_start]
}

say ""
say "Transport paths, worst path of each kind per lane (ps)"
say $rule
say [format "%-5s %-16s %-34s %-34s %8s %6s" Lane Path Start End "Arrival" Share]
say $rule
foreach slice $slices {
  set lane [lane_number $slice]
  foreach {kind label} {port_in "port to copy" config_in "config to copy" lane_out "lane to reduce"} {
    if {![info exists $kind] || ![dict exists [set $kind] $slice]} {
      lappend failures "lane $lane has no $label path"
      continue
    }
    lassign [dict get [set $kind] $slice] arrival period start end
    say [format "%-5s %-16s %-34s %-34s %8.1f %5.1f%%" $lane $label \
      [local_name [register_of $start] $slice] [local_name [register_of $end] $slice] \
      $arrival [expr {100 * $arrival / $period}]]
  }
}
say $rule

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
foreach note $notes {
  say "NOTE  $note"
}
foreach failure $failures {
  say "FAIL  $failure"
}
if {[llength $failures]} {
  finish 1
}
say [format "PASS  every lane stage uses at least %.0f%% of the period" [expr {100 * $floor_share}]]
finish 0
