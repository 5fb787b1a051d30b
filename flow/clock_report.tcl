# ============================================================================
# clock_report.tcl  Skew, insertion delay and SRAM clock timing
# ============================================================================

source flow/settings.tcl

set design_db $::env(DESIGN_DB)
if {![file exists $design_db]} {
  error "$design_db is missing"
}
open_stage $design_db {slow fast}

# Extracted parasitics once the design is routed, else placement estimates
if {[info exists ::env(DESIGN_SPEF)] && $::env(DESIGN_SPEF) ne ""} {
  read_spef $::env(DESIGN_SPEF)
  set ::clock_tree_built 1
  read_constraints $sdc_file
} else {
  time_with_tree -placement
}

# ----------------------------------------------------------------------------
# Skew and insertion delay
# ----------------------------------------------------------------------------

foreach corner {slow fast} {
  foreach clock [list $core_clock $register_clock] {
    puts "\n$clock at corner $corner"
    report_clock_skew -clocks $clock -corner $corner -digits 1
    report_clock_latency -clocks $clock -corner $corner -digits 1
  }
}

# ----------------------------------------------------------------------------
# SRAM clock pins against their bank flops
# ----------------------------------------------------------------------------

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set block [ord::get_db_block]
set faults 0
puts ""
puts "SRAM clock arrival against the bank flops, late at SS and early at FF (ps)"
puts [format "%-52s %5s %8s %8s %8s %8s %8s %8s" \
  macro flops sram_ss bank_ss lead_ss sram_ff bank_ff lead_ff]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $macro_master} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  regsub {\.u_sram\.u_macro$} $name "" bank

  set bank_late  {}
  set bank_early {}
  foreach pin [get_pins -quiet "$bank.*/CLK"] {
    if {[get_property $pin is_register_clock]} {
      lappend bank_late  [get_property $pin arrival_max_rise]
      lappend bank_early [get_property $pin arrival_min_rise]
    }
  }
  set sram_late  {}
  set sram_early {}
  foreach pin_name $sram_clock_pins {
    set pin [get_pins "$name/$pin_name"]
    lappend sram_late  [get_property $pin arrival_max_rise]
    lappend sram_early [get_property $pin arrival_min_rise]
  }
  if {[llength $bank_late] == 0 || "" in $sram_late || "" in $sram_early} {
    puts "$name: no bank flops or no clock at the SRAM"
    incr faults
    continue
  }

  set late  [list [mean $sram_late] [mean $bank_late]]
  set early [list [mean $sram_early] [mean $bank_early]]
  puts [format "%-52s %5d %8.1f %8.1f %8.1f %8.1f %8.1f %8.1f" $name [llength $bank_late] \
    {*}$late [expr {[lindex $late 1] - [lindex $late 0]}] \
    {*}$early [expr {[lindex $early 1] - [lindex $early 0]}]]
}

if {$faults > 0} {
  error "$faults SRAMs could not be measured"
}

# ----------------------------------------------------------------------------
# Slack into and out of the SRAMs
# ----------------------------------------------------------------------------

# These paths run from register to macro and back, so the port budgets, which
# a session with both corners takes from one reference pin, do not enter them.
proc worst_path {corner delay args} {
  set worst ""
  foreach end [find_timing_paths {*}$args -path_delay $delay -corner $corner -group_path_count 1] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
    }
  }
  return $worst
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend srams [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $srams] == 0} {
  error "no $macro_master found"
}

set checks {into_setup max into_hold min out_setup max out_hold min}
foreach corner {slow fast} {
  puts ""
  puts "Worst slack into and out of the SRAMs at corner $corner (ps)"
  puts [format "%-52s %10s %10s %10s %10s" macro {*}[dict keys $checks]]
  set worst [dict create]
  foreach name $srams {
    set inputs  [get_pins -quiet "$name/*_in*"]
    set outputs [get_pins -quiet "$name/rdata_out*"]
    if {[llength $inputs] == 0 || [llength $outputs] == 0} {
      error "$name: no data pins found"
    }
    set line [format "%-52s" $name]
    dict for {check delay} $checks {
      if {[string match into_* $check]} {
        set path [worst_path $corner $delay -to $inputs]
      } else {
        set path [worst_path $corner $delay -through $outputs]
      }
      if {$path eq ""} {
        error "$name: no timed path for $check at corner $corner"
      }
      append line [format " %10.1f" [lindex $path 0]]
      if {![dict exists $worst $check] || [lindex $path 0] < [lindex [dict get $worst $check] 0]} {
        dict set worst $check $path
      }
    }
    puts $line
  }
  dict for {check path} $worst {
    puts [format "  worst %-10s %8.1f  %s -> %s" $check {*}$path]
  }
}

# ----------------------------------------------------------------------------
# Gated SRAM clock pins
# ----------------------------------------------------------------------------

# Where the level gates each SRAM clock pin, each pin's own lead, and the
# enable of its gate timed as a clock gating check at both corners
if {[info exists sram_clock_gates] && $sram_clock_gates} {
  source flow/sram_gates.tcl

  puts ""
  puts "Gated SRAM clock pins against the bank flops, late at SS and early at FF, and the"
  puts "pin's slowest rising edge (ps)"
  puts [format "%-58s %-20s %8s %8s %8s %8s %8s" pin gate sram_ss lead_ss sram_ff lead_ff slew]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    regsub {\.u_sram\.u_macro$} $name "" bank
    set bank_clocks [bank_register_clocks $bank]
    set bank_late  {}
    set bank_early {}
    foreach pin $bank_clocks {
      lappend bank_late  [get_property $pin arrival_max_rise]
      lappend bank_early [get_property $pin arrival_min_rise]
    }
    foreach pin_name $sram_clock_pins {
      set gate [string map {\\ {}} [[sram_pin_gate [$inst findITerm $pin_name]] getName]]
      set pin [get_pins "$name/$pin_name"]
      set late  [get_property $pin arrival_max_rise]
      set early [get_property $pin arrival_min_rise]
      if {$late eq "" || $early eq "" || [llength $bank_late] == 0} {
        error "$name/$pin_name: no clock at the pin or no bank flops"
      }
      set slew [get_property $pin slew_max_rise]
      regsub {^.*\.u_sram\.} $gate "" gate_short
      puts [format "%-58s %-20s %8.1f %8.1f %8.1f %8.1f %8.1f" "$name/$pin_name" $gate_short \
        $late [expr {[mean $bank_late] - $late}] $early [expr {[mean $bank_early] - $early}] $slew]
      lappend gates $gate
    }
  }

  foreach corner {slow fast} {
    puts ""
    puts "Clock gating checks at the SRAM gates' enables at corner $corner (ps)"
    puts [format "%-58s %10s %10s" gate setup hold]
    set worst_setup ""
    set worst_hold  ""
    foreach gate $gates {
      set enable [get_pins "$gate/ENA"]
      set slacks {}
      foreach delay {max min} {
        set path [worst_path $corner $delay -to $enable]
        if {$path eq ""} {
          error "$gate/ENA: no timed $delay path at corner $corner"
        }
        lappend slacks [lindex $path 0]
      }
      lassign $slacks setup hold
      puts [format "%-58s %10.1f %10.1f" $gate $setup $hold]
      if {$worst_setup eq "" || $setup < $worst_setup} {
        set worst_setup $setup
      }
      if {$worst_hold eq "" || $hold < $worst_hold} {
        set worst_hold $hold
      }
    }
    puts [format "  worst gating setup %.1f  hold %.1f over %d gates" $worst_setup $worst_hold [llength $gates]]
  }
}
