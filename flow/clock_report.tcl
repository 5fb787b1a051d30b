# ============================================================================
# clock_report.tcl  Skew, insertion delay and SRAM clock arrival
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
