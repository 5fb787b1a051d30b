# ============================================================================
# synth.tcl  Synthesis of gse at the slow corner
# ============================================================================

set out_dir   [lindex $argv 0]
set sdc_file  [lindex $argv 1]
set rtl_files [lrange $argv 2 end]

set platform $::env(FLOW_HOME)/platforms/asap7
set threads  8
if {[info exists ::env(THREADS)]} {
  set threads $::env(THREADS)
}
set_thread_count $threads

# ============================================================================
# Libraries
# ============================================================================

# The first library sets the units (ps and fF), so the SRAM's view in ns goes last
foreach flavour {LVT RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA SEQ} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_2*]
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
flow_source $platform/setRC.tcl

# Scan flops are swapped in after the floorplan, so no scan flop is mapped here
# and no flop without a scan twin (DFFHQx4, DFFLQx4). The fractional sizes are
# barred as in the platform's own flow. Inferred clock gates use ICGx1 alone.
set_dont_use {SDF* DFFHQx4_* DFFLQx4_* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use ICGx1_ASAP7_75t_R

# ============================================================================
# Rules
# ============================================================================

# Registers keep their names and stored polarity, so that the layout can be
# proved register by register against the RTL
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Fine clock gates inside the coarse ones of the RTL. Their test enable is tied
# low here and must be joined to scan_en where the scan flops are swapped in.
set_clock_gating -cells ICGx1_ASAP7_75t_R -min_bits 8

# ============================================================================
# Design
# ============================================================================

read_rtl -top gse {*}$rtl_files
link_design

# Instantiated clock gates and reset synchronizers stay as written
set_dont_touch [get_cells -hierarchical -filter "ref_name == ICGx1_ASAP7_75t_R"]
set_dont_touch [get_cells -hierarchical -filter "ref_name == DFFASRHQNx1_ASAP7_75t_R"]

read_sdc -read_dir /opt/signoff $sdc_file

# Synthesis spends every spare picosecond on area, so it is given a margin of
# its own for what placement adds: a late derate 5% over the layout's and
# 100 ps more setup uncertainty on the core clock. A level with a faster
# core clock may keep release 1.0's stage budget by a smaller uncertainty in
# its settings.
set synth_setup_uncertainty 130
if {[info exists ::env(LEVEL_SETTINGS)] && $::env(LEVEL_SETTINGS) ne ""} {
  namespace eval level [list source $::env(LEVEL_SETTINGS)]
  if {[info exists level::synth_setup_uncertainty]} {
    set synth_setup_uncertainty $level::synth_setup_uncertainty
  }
}
puts "Synthesis setup uncertainty on core_clk: $synth_setup_uncertainty ps"
set_timing_derate -late 1.10 -cell_delay
set_clock_uncertainty -setup $synth_setup_uncertainty [get_clocks core_clk]

# Port budgets count from the registers' mean clock arrival, not from the
# clock pin. A zero latency times the ports that way here, where synthesis
# would otherwise charge the depth of the tree to every port path.
set_clock_latency 0 [all_clocks]

# ============================================================================
# Synthesis
# ============================================================================

synthesize -effort medium -stages $out_dir/stages
write_hints $out_dir/hints

write_register_record $out_dir/registers.tsv

report_results            > $out_dir/results.rpt
report_cell_usage -flat   > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_check_types        > $out_dir/electrical.rpt

# ============================================================================
# Summary
# ============================================================================

proc lib_cell_area {name} {
  get_property [lindex [get_lib_cells $name] 0] area
}

set cells      0
set area       0.0
set flops      0
set flop_area  0.0
set scan_area  0.0
set macros     0
set macro_area 0.0
set gates      0
array set by_flavour {L 0 R 0 SL 0}

foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr cells
  set area [expr {$area + $cell_area}]
  if {$master eq "fakeregfile_128x64"} {
    incr macros
    set macro_area [expr {$macro_area + $cell_area}]
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
    incr by_flavour($flavour)
  }
  if {[string match ICG* $master]} {
    incr gates
  }

  # Every plain flop but the reset synchronizers becomes the SDFH of its size and flavour
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(SL|L|R)$} $master -> size flavour]} {
    incr flops
    set flop_area [expr {$flop_area + $cell_area}]
    set scan_size [expr {min($size, 4)}]
    set twin [lib_cell_area SDFHx${scan_size}_ASAP7_75t_$flavour]
    set scan_area [expr {$scan_area + $twin - $cell_area}]
  }
}

set std_cells [expr {$cells - $macros}]
set report [open $out_dir/summary.rpt w]
puts $report "Cells and area at the SS corner"
puts $report ""
puts $report [format "%-34s %10s %12s" "" "cells" "area um2"]
puts $report [format "%-34s %10d %12.1f" "all, as synthesized"        $cells $area]
puts $report [format "%-34s %10d %12.1f" "standard cells"             $std_cells [expr {$area - $macro_area}]]
puts $report [format "%-34s %10d %12.1f" "flops to be scanned"        $flops $flop_area]
puts $report [format "%-34s %10d %12.1f" "macros"                     $macros $macro_area]
puts $report [format "%-34s %10d %12s"   "clock gates"                $gates "-"]
puts $report [format "%-34s %10d %12.1f" "all, flops as SDFH"         $cells [expr {$area + $scan_area}]]
puts $report [format "%-34s %10s %12.1f" "standard cells, flops as SDFH" "" [expr {$area - $macro_area + $scan_area}]]
puts $report ""
puts $report [format "%-34s %9.1f%%" "LVT share of standard cells"  [expr {100.0 * $by_flavour(L) / $std_cells}]]
puts $report [format "%-34s %9.1f%%" "RVT share of standard cells"  [expr {100.0 * $by_flavour(R) / $std_cells}]]
puts $report [format "%-34s %9.1f%%" "SLVT share of standard cells" [expr {100.0 * $by_flavour(SL) / $std_cells}]]
puts $report ""
puts $report "Setup slack by report_checks, with wires by fan-out and no buffering yet."
puts $report "The estimate of the layout (FLOW-040 in the log) is the closer figure."
puts $report [format "%-34s %10.1f ps" "worst setup slack" [worst_slack -max]]
puts $report [format "%-34s %10.1f ps" "total negative slack" [total_negative_slack -max]]
close $report

# Worst setup slack of each instance's registers and of each register word.
# Macro pins are left out, because their loads wait for buffering in layout.
array set by_instance {}
array set by_word {}
foreach pin [all_registers -data_pins] {
  if {[get_property [$pin instance] is_macro]} {
    continue
  }
  set slack [get_property $pin slack_max]
  if {$slack > 1e29} {
    continue
  }
  set name [get_full_name $pin]
  regsub {\$.*$} $name {} register
  regsub {(\[[0-9]+\])+$} $register {} word
  set instance [join [lrange [split $word .] 0 end-1] .]
  if {$instance eq ""} {
    set instance (top)
  }
  if {![info exists by_instance($instance)] || $slack < [lindex $by_instance($instance) 0]} {
    set by_instance($instance) [list $slack $register]
  }
  if {![info exists by_word($word)] || $slack < [lindex $by_word($word) 0]} {
    set by_word($word) [list $slack $register]
  }
}

set report [open $out_dir/worst_by_instance.rpt w]
puts $report [format "%-44s %10s  %s" "instance" "slack ps" "worst register"]
foreach instance [lsort [array names by_instance]] {
  puts $report [format "%-44s %10.1f  %s" $instance {*}$by_instance($instance)]
}
close $report

set rows {}
foreach word [array names by_word] {
  lappend rows [list [lindex $by_word($word) 0] $word [lindex $by_word($word) 1]]
}
set report [open $out_dir/worst_by_register.rpt w]
puts $report [format "%10s  %-52s %s" "slack ps" "register" "worst bit"]
foreach row [lsort -real -index 0 $rows] {
  puts $report [format "%10.1f  %-52s %s" {*}$row]
}
close $report

# ============================================================================
# Netlist
# ============================================================================

# Written last, so that a netlist never stands without its reports
write_netlist $out_dir/gse.v
