# ============================================================================
# accumulate_loop.tcl  Accumulate loop of every bank on routed timing
# ============================================================================

set report_lines {}
set report_file  [expr {[info exists ::env(LOOP_REPORT)] ? $::env(LOOP_REPORT) : ""}]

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

foreach name {DESIGN_FILE SPEF_FILE SDC_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set design_file $::env(DESIGN_FILE)
set spef_file   $::env(SPEF_FILE)

foreach file [list $design_file $spef_file $::env(SDC_FILE)] {
  if {![file isfile $file] || ![file readable $file]} {
    fail "input $file is missing or unreadable"
  }
}
if {[string tolower [file extension $design_file]] ne ".def"} {
  fail "input $design_file is not a routed DEF"
}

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

# Registers beside the macro, in um from the macro's edge to the centre of
# the loop's sum register bits
set beside_limit [expr {[info exists ::env(LOOP_BESIDE_UM)] ? $::env(LOOP_BESIDE_UM) : 20.0}]

# ----------------------------------------------------------------------------
# Design, constraints and wires
# ----------------------------------------------------------------------------

read_libraries
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
if {[catch {read_def $design_file} message] || [ord::get_db_block] eq "NULL"} {
  fail "input $design_file could not be read"
}

# Propagated clocks, because the SRAM clock pins are hung early on purpose
set clock_tree_built 1
if {[catch {read_sdc $sdc_file} message]} {
  fail "constraints $sdc_file could not be read: $message"
}
source $platform/setRC.tcl
if {[catch {read_spef $spef_file} message]} {
  fail "parasitics $spef_file could not be read: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# Flattened names such as g_slice[1].u_slice.g_bank[3].u_bank.sum[7]$_DFF_P_
set bank_pattern {^(.*[./]u_bank)[./]([a-z_]+)}
set loop_registers {sum sum_older read_charge addend_held hit_copy}

set loop_ends   {}
set loop_starts {}
set read_ends   {}
set select_ends {}
set decode_starts {}
foreach cell [all_registers -cells] {
  set name [get_full_name $cell]
  if {![regexp {u_core_reset[./]u_second} $name]} {
    lappend decode_starts $cell
  }
  if {![regexp $bank_pattern $name -> bank register]} {
    continue
  }
  if {$register eq "hit_copy"} {
    dict lappend select_ends $bank $cell
  }
  if {$register eq "sum"} {
    dict lappend loop_ends $bank $cell
  }
  if {$register in $loop_registers} {
    dict lappend loop_starts $bank $cell
  }
  if {$register eq "read_charge"} {
    dict lappend read_ends $bank $cell
  }
}
if {[dict size $loop_ends] != $banks} {
  fail "found [dict size $loop_ends] banks with a sum register, expected $banks"
}

# Macro of each bank, in the timer and in the database
set macro_by_bank {}
foreach cell [get_cells -filter "ref_name == $macro_master"] {
  if {[regexp {^(.*)[./]u_sram[./]u_macro$} [get_full_name $cell] -> bank]} {
    dict set macro_by_bank $bank $cell
  }
}

proc short_name {name} {
  return [lindex [split $name ./] end]
}

proc register_name {pin} {
  set name [get_full_name [$pin instance]]
  regsub {\$_[A-Za-z0-9_]+$} $name {} name
  return $name
}

# Worst setup path into the given registers, as start, end, arrival, slack
# and cycles. A path that ends on a scan input is a shift path and is left
# out. The timer frees its paths at the next query, so the figures are
# taken here.
proc worst_into {from to} {
  set worst ""
  set worst_slack 0
  foreach path_end [find_timing_paths -from $from -to $to -path_delay max \
                      -group_path_count [expr {2 * [llength $to]}] -endpoint_path_count 1] {
    if {[get_property [$path_end pin] lib_pin_name] in {SI SE}} {
      continue
    }
    if {$worst ne "" && [$path_end slack] >= $worst_slack} {
      continue
    }
    set worst_slack [$path_end slack]
    set worst [list \
      [register_name [get_property $path_end startpoint]] \
      [register_name [$path_end pin]] \
      [expr {[$path_end data_arrival_time] * 1e12}] \
      [expr {[$path_end slack] * 1e12}] \
      [cycles_of $path_end]]
  }
  return $worst
}

# The capture edge less the clock's latency and the setup margin. The
# uncertainty and pessimism removal are far below a period, so rounding
# gives the whole number of periods from launch to capture.
proc cycles_of {path_end} {
  set period  [[$path_end target_clk] period]
  set capture [expr {[$path_end data_required_time] + [$path_end margin] - [$path_end target_clk_delay]}]
  return [expr {round($capture / $period)}]
}

# ----------------------------------------------------------------------------
# Loop of each bank
# ----------------------------------------------------------------------------

say "Design      $design_file"
say "Parasitics  $spef_file"
say "Clocks      propagated"
say "Beside      within [format %.1f $beside_limit] um of the macro's edge"
say ""

set header [format "%-28s %-22s %-22s %7s %7s %6s %7s" Bank Start End Arrival Slack Cycles Distance]
set rule   [string repeat - [string length $header]]
say "Accumulate loop, macro read and, from four lanes, loop select: worst path into each (ps, um)"
say $rule
say $header
say $rule

set failures {}
foreach bank [lsort -dictionary [dict keys $loop_ends]] {
  if {![dict exists $macro_by_bank $bank]} {
    lappend failures "$bank has no macro"
    continue
  }
  set macro [dict get $macro_by_bank $bank]
  set macro_inst [sta::sta_to_db_inst $macro]
  set label [regsub -all {g_slice\[([0-9]+)\][./]u_slice[./]g_bank\[([0-9]+)\][./]u_bank} $bank {slice \1 bank \2}]

  # Centre of the sum register bits, against the macro's outline
  set xs 0.0
  set ys 0.0
  set ends [dict get $loop_ends $bank]
  foreach cell $ends {
    set inst [sta::sta_to_db_inst $cell]
    if {$inst eq "NULL"} {
      lappend failures "$label register [get_full_name $cell] is not placed"
      continue
    }
    set box [$inst getBBox]
    set xs [expr {$xs + ([$box xMin] + [$box xMax]) / 2.0}]
    set ys [expr {$ys + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  set x [expr {$xs / [llength $ends]}]
  set y [expr {$ys / [llength $ends]}]
  set outline [$macro_inst getBBox]
  set dx [expr {max(0, max([$outline xMin] - $x, $x - [$outline xMax]))}]
  set dy [expr {max(0, max([$outline yMin] - $y, $y - [$outline yMax]))}]
  set distance [expr {hypot($dx, $dy) / $dbu}]

  set loop [worst_into [dict get $loop_starts $bank] $ends]
  set read [worst_into $macro [dict get $read_ends $bank]]
  set kinds [list loop $loop read $read]

  # From four lanes on, writes of ages 1 and 2 can meet a read, and the
  # loop's select among them is decoded a cycle ahead into hit_copy. The
  # core reset, which clears it, is timed as a reset path elsewhere.
  if {$lanes >= 4} {
    if {![dict exists $select_ends $bank]} {
      lappend failures "$label has no select register"
    } else {
      lappend kinds select [worst_into $decode_starts [dict get $select_ends $bank]]
    }
  }
  foreach {kind worst} $kinds {
    if {$worst eq ""} {
      lappend failures "$label has no $kind path"
      continue
    }
    lassign $worst start end arrival slack cycles
    if {$kind eq "read"} {
      set start macro
    }
    say [format "%-28s %-22s %-22s %7.1f %7.1f %6d %7s" \
      [expr {$kind eq "loop" ? $label : ""}] [short_name $start] [short_name $end] $arrival $slack $cycles \
      [expr {$kind eq "loop" ? [format %.1f $distance] : ""}]]
    if {$cycles != 1} {
      lappend failures [format "%s %s path takes %d cycles" $label $kind $cycles]
    }
    if {$slack < 0} {
      lappend failures [format "%s %s path misses by %.1f ps" $label $kind $slack]
    }
  }
  if {$distance > $beside_limit} {
    lappend failures [format "%s sum register is %.1f um from its macro" $label $distance]
  }
}
say $rule

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

say ""
foreach failure $failures {
  say "FAIL  $failure"
}
if {[llength $failures]} {
  finish 1
}
say "PASS  every bank's accumulate loop closes in one cycle beside its macro"
finish 0
