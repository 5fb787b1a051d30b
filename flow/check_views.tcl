# ============================================================================
# check_views.tcl  Hand-off views read as chip integration reads them
# ============================================================================

source flow/settings.tcl

set views_dir $::env(VIEWS_DIR)
set work_dir  $::env(VIEWS_WORK)
set failures  0

proc result {ok name detail} {
  if {$ok} {
    puts [format "PASS  %-26s %s" $name $detail]
  } else {
    puts [format "FAIL  %-26s %s" $name $detail]
    incr ::failures
  }
}

set view_files {gse.lef gse_ss.lib gse_ff.lib gse_ss_arrival.txt gse_ff_arrival.txt}
foreach file $view_files {
  if {![file exists $views_dir/$file]} {
    puts "FAIL  views                      $views_dir/$file is missing"
    exit 1
  }
}

# ----------------------------------------------------------------------------
# The specification's pin plan and port budgets
# ----------------------------------------------------------------------------

# Sides and layers, from the specification's floorplan section
set south_groups {
  particle_valid particle_ready particle_data
  result_valid result_ready result_data
  grid_load_valid grid_load_ready grid_load_data
  grid_unload_valid grid_unload_ready grid_unload_data
}
set allowed_layers(south)  {M5 M7}
set allowed_layers(west)   {M4 M6}
set allowed_layers(supply) {M8 M9}
set obstructed_layers      {M1 M2 M3 M4 M5 M6 M7}

proc base_name {name} {
  regsub {\[\d+\]$} $name {} base
  return $base
}
proc bit_index {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}
proc expected_side {name} {
  if {[lsearch -exact $::south_groups [base_name $name]] >= 0} {
    return south
  }
  return west
}

# Port groups: name, clock, outside budget max and min (ps), output load (fF),
# and the ports. Scan budgets are the block's own for functional mode.
set groups {
  {particle core_clk 450 0 4 {particle_valid particle_data result_ready}
                             {particle_ready result_valid result_data}}
  {grid     core_clk 500 0 4 {grid_load_valid grid_load_data grid_unload_ready}
                             {grid_load_ready grid_unload_valid grid_unload_data}}
  {bus      hclk    1000 0 8 {hsel haddr htrans hwrite hsize hwdata hready}
                             {hreadyout hresp hrdata}}
  {scan     core_clk 100 0 4 {scan_in} {scan_out}}
  {scan16   hclk     100 0 4 {scan_in} {scan_out}}
}

# The group of a port: chains 0 to 15 shift on core_clk, chain 16 on hclk
proc group_of {port} {
  set base [base_name $port]
  if {$base in {scan_in scan_out}} {
    return [expr {[bit_index $port] == 16 ? "scan16" : "scan"}]
  }
  foreach group $::groups {
    lassign $group name - - - - group_inputs group_outputs
    if {$base in [concat $group_inputs $group_outputs]} {
      return $name
    }
  }
  return ""
}
proc budget_of {port} {
  set name [group_of $port]
  foreach group $::groups {
    if {[lindex $group 0] eq $name} {
      return [lrange $group 0 4]
    }
  }
  return {}
}
# The level may run the core clock faster than release 1.0
set periods(core_clk) [expr {[info exists core_period] ? $core_period : 1000.0}]
set periods(hclk)     2000.0
set setup_uncertainty(core_clk) 30.0
set setup_uncertainty(hclk)     60.0
set hold_uncertainty 8.0
# The on-chip variation of the constraints: the station's flops are taken
# early and late about the mean arrival as the block's own are
set early_derate 0.95
set late_derate  1.05

# Reserved and unread inputs, and outputs tied low, which the interface
# description gives: they are not connected inside and carry no arc
set unconnected {}
for {set bit 112} {$bit < 128} {incr bit} { lappend unconnected "particle_data\[$bit\]" }
for {set bit 24} {$bit < 32} {incr bit} {
  lappend unconnected "hwdata\[$bit\]" "hrdata\[$bit\]"
}
lappend unconnected "htrans\[0\]"

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

read_lef $tech_lef
read_lef $views_dir/gse.lef
set db     [ord::get_db]
set master [$db findMaster gse]
if {$master eq "NULL"} {
  puts "FAIL  abstract                   $views_dir/gse.lef has no macro gse"
  exit 1
}
set unit   [expr {double([[$db getTech] getDbUnitsPerMicron])}]
set width  [$master getWidth]
set height [$master getHeight]
puts [format "Abstract: %.3f x %.3f um" [expr {$width / $unit}] [expr {$height / $unit}]]

set signal_pins {}
set side_faults {}
set supply_layers {}
set edge_pins(south) {}
set edge_pins(west)  {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set boxes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes $box
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $allowed_layers(supply)} {
        lappend side_faults "$name on $layer"
      }
      dict set supply_layers $name $layer 1
    }
    continue
  }
  lappend signal_pins $name
  if {[llength $boxes] != 1} {
    lappend side_faults "$name has [llength $boxes] shapes"
    continue
  }
  set box   [lindex $boxes 0]
  set layer [[$box getTechLayer] getName]
  set side  [expected_side $name]
  if {$side eq "south"} {
    set on_side [expr {[$box yMin] == 0 && [$box xMin] > 0 && [$box xMax] < $width}]
    set place [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  } else {
    set on_side [expr {[$box xMin] == 0 && [$box yMin] > 0 && [$box yMax] < $height}]
    set place [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  }
  if {!$on_side} {
    lappend side_faults "$name is off the $side edge"
  }
  if {$layer ni $allowed_layers($side)} {
    lappend side_faults "$name is on $layer, not [join $allowed_layers($side) { or }]"
  }
  lappend edge_pins($side) [list $place $name $layer]
}

result [expr {[llength $side_faults] == 0}] "pin sides and layers" \
  [expr {[llength $side_faults] ? [join [lrange $side_faults 0 9] {; }] :
         "[llength $edge_pins(south)] pins south on M5/M7, [llength $edge_pins(west)] west on M4/M6"}]

foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
  result [expr {$layers eq $allowed_layers(supply)}] "supply pin $supply" "on [join $layers { and }]"
}

# Order and pitch along each edge: on the south edge the station's order from
# the west and each bus least significant bit first; on both, neighbours on
# alternate layers
foreach side {south west} {
  set pins [lsort -real -index 0 $edge_pins($side)]
  set order_faults {}
  set same_layer 0
  set pitch ""
  set last ""
  foreach pin $pins {
    lassign $pin place name layer
    if {$last ne ""} {
      lassign $last last_place last_name last_layer
      set step [expr {$place - $last_place}]
      if {$pitch eq "" || $step < $pitch} {
        set pitch $step
      }
      if {$layer eq $last_layer} {
        incr same_layer
      }
      if {$side eq "south"} {
        set rank      [lsearch -exact $south_groups [base_name $name]]
        set last_rank [lsearch -exact $south_groups [base_name $last_name]]
        if {$rank < $last_rank ||
            ($rank == $last_rank && [bit_index $name] <= [bit_index $last_name])} {
          lappend order_faults "$name after $last_name"
        }
      }
    }
    set last $pin
  }
  result [expr {[llength $order_faults] == 0 && $same_layer == 0}] "$side edge order" \
    [format "%d pins from %.3f to %.3f um, least pitch %.3f um, %d neighbours on one layer%s" \
       [llength $pins] [lindex $pins 0 0] [lindex $pins end 0] $pitch $same_layer \
       [expr {[llength $order_faults] ? "; [join [lrange $order_faults 0 4] {; }]" : ""}]]
}

# Obstructions over the whole block on each routing layer used inside
set covered {}
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend covered $layer
  }
}
set missing {}
foreach layer $obstructed_layers {
  if {$layer ni $covered} {
    lappend missing $layer
  }
}
result [expr {[llength $missing] == 0}] "obstructions" \
  [expr {[llength $missing] ? "none over the block on [join $missing {, }]" : "whole block on [join $obstructed_layers {, }]"}]

# ----------------------------------------------------------------------------
# One instance of the block in a small top, with both timing models
# ----------------------------------------------------------------------------

set inputs  {}
set outputs {}
set widths  {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$mterm getName]
  set base [base_name $name]
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
      dict set widths $base [expr {$bit + 1}]
    }
  } elseif {![dict exists $widths $base]} {
    dict set widths $base 0
  }
  dict set directions $base [string tolower [$mterm getIoType]]
}

set netlist $work_dir/gse_top.v
set stream [open $netlist w]
puts $stream "// A top with one instance of the gse block, written by check_views.tcl"
puts $stream "module gse_top ([join [dict keys $widths] {, }]);"
dict for {base bits} $widths {
  set range [expr {$bits ? "\[[expr {$bits - 1}]:0\] " : ""}]
  puts $stream "  [dict get $directions $base] $range$base;"
}
set connections [lmap base [dict keys $widths] { string cat "." $base "(" $base ")" }]
puts $stream "  gse u_gse ([join $connections {, }]);"
puts $stream "endmodule"
close $stream

foreach lef [concat $cell_lefs [list $macro_lef]] {
  read_lef $lef
}
define_corners ss ff
foreach lib $slow_libs {
  read_liberty -corner ss $lib
}
foreach lib $fast_libs {
  read_liberty -corner ff $lib
}
read_liberty -corner ss $views_dir/gse_ss.lib
read_liberty -corner ff $views_dir/gse_ff.lib
read_verilog $netlist
link_design gse_top

# Mean clock arrival at the block's registers, for each clock and corner
foreach corner {ss ff} {
  set stream [open $views_dir/gse_${corner}_arrival.txt]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(core_clk|hclk) ([0-9.]+)$} $line -> clock time]} {
      set arrival($clock,$corner) $time
    }
  }
  close $stream
  foreach clock {core_clk hclk} {
    if {![info exists arrival($clock,$corner)]} {
      puts "FAIL  arrival                    gse_${corner}_arrival.txt gives no $clock"
      exit 1
    }
  }
}

create_clock -name core_clk -period $periods(core_clk) [get_ports core_clk]
create_clock -name hclk     -period $periods(hclk)     [get_ports hclk]
set_propagated_clock [all_clocks]

# Every input against its clock, every output too
proc port_clocks {name} {
  switch -regexp -- $name {
    {^scan_en$}                     { return {core_clk hclk} }
    {^(h|scan_in\[16\]|scan_out\[16\])} { return hclk }
    default                         { return core_clk }
  }
}
set all_inputs  [lsearch -all -inline -not -regexp [lmap port [all_inputs] { get_full_name $port }] {^(core_clk|hclk)$}]
set all_outputs [lmap port [all_outputs] { get_full_name $port }]

foreach clock {core_clk hclk} {
  set delayed_ports(in,$clock)  {}
  set delayed_ports(out,$clock) {}
}
proc set_port_delays {input_delays output_delays} {
  # Delays of an earlier pass are removed first, or the worst of old and
  # new would stand
  foreach clock {core_clk hclk} {
    set inputs  [lsearch -all -inline $::delayed_ports(in,$clock) *]
    set outputs [lsearch -all -inline $::delayed_ports(out,$clock) *]
    if {[llength $inputs]} {
      unset_input_delay -clock $clock [get_ports $inputs]
    }
    if {[llength $outputs]} {
      unset_output_delay -clock $clock [get_ports $outputs]
    }
    set ::delayed_ports(in,$clock)  {}
    set ::delayed_ports(out,$clock) {}
  }
  foreach port $::all_inputs {
    set first 1
    foreach clock [port_clocks $port] {
      set add [expr {$first ? {} : {-add_delay}}]
      set_input_delay -clock $clock -max [dict get $input_delays $port $clock max] {*}$add [get_ports $port]
      set_input_delay -clock $clock -min [dict get $input_delays $port $clock min] -add_delay [get_ports $port]
      lappend ::delayed_ports(in,$clock) $port
      set first 0
    }
  }
  foreach port $::all_outputs {
    set clock [port_clocks $port]
    set_output_delay -clock $clock -max [dict get $output_delays $port max] [get_ports $port]
    set_output_delay -clock $clock -min [dict get $output_delays $port min] -add_delay [get_ports $port]
    lappend ::delayed_ports(out,$clock) $port
  }
}

# Worst slack of each port and clock at a corner: {port clock} -> slack
proc port_slacks {corner delay} {
  set slacks {}
  foreach end [find_timing_paths -path_delay $delay -corner $corner \
                 -group_path_count 100000 -endpoint_path_count 1] {
    set port  [get_full_name [get_property $end endpoint]]
    regsub {^u_gse/} $port {} port
    set clock [get_name [get_property $end endpoint_clock]]
    set slack [get_property $end slack]
    if {![dict exists $slacks [list $port $clock]] || $slack < [dict get $slacks [list $port $clock]]} {
      dict set slacks [list $port $clock] $slack
    }
  }
  return $slacks
}

foreach port $all_outputs {
  set budget [budget_of $port]
  set_load [expr {[llength $budget] ? [lindex $budget 4] : 4}] [get_ports $port]
}

# Pass 1: the model's own arcs. Ideal drivers, delays of zero and no
# uncertainty: the setup arc is the period less the setup slack, the hold arc
# the negated hold slack, and clock-to-output the period less the output's
# slack (longest) and its hold slack (shortest).
set zero_in  {}
set zero_out {}
foreach port $all_inputs {
  foreach clock [port_clocks $port] {
    dict set zero_in $port $clock max 0
    dict set zero_in $port $clock min 0
  }
}
foreach port $all_outputs {
  dict set zero_out $port max 0
  dict set zero_out $port min 0
}
set_port_delays $zero_in $zero_out
foreach corner {ss ff} {
  set arc_max($corner) [port_slacks $corner max]
  set arc_min($corner) [port_slacks $corner min]
}

# Pass 2: the port budgets as integration meets them. The station launches
# and captures at the block's mean arrival, taken late and early about the
# mean as the block's own flops are; its driver and load are the
# specification's, and so is the uncertainty.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports $all_inputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {core_clk hclk}]
foreach clock {core_clk hclk} {
  set_clock_uncertainty -setup $setup_uncertainty($clock) [get_clocks $clock]
  set_clock_uncertainty -hold  $hold_uncertainty          [get_clocks $clock]
}
foreach corner {ss ff} {
  set budget_in  {}
  set budget_out {}
  foreach port $all_inputs {
    set budget [budget_of $port]
    foreach clock [port_clocks $port] {
      set mean $arrival($clock,$corner)
      lassign [expr {[llength $budget] ? [lrange $budget 2 3] : {0 0}}] outside_max outside_min
      dict set budget_in $port $clock max [expr {$late_derate * $mean + $outside_max}]
      dict set budget_in $port $clock min [expr {$early_derate * $mean + $outside_min}]
    }
  }
  foreach port $all_outputs {
    set budget [budget_of $port]
    set mean $arrival([port_clocks $port],$corner)
    lassign [lrange $budget 2 3] outside_max outside_min
    dict set budget_out $port max [expr {$outside_max - $early_derate * $mean}]
    dict set budget_out $port min [expr {$outside_min - $late_derate * $mean}]
  }
  # Each corner's budgets count from that corner's arrival, so each is timed
  # with its own port delays
  set_port_delays $budget_in $budget_out
  set budget_max($corner) [port_slacks $corner max]
  set budget_min($corner) [port_slacks $corner min]
}

# ----------------------------------------------------------------------------
# Arcs and budgets by port group
# ----------------------------------------------------------------------------

set no_arc {}
foreach port [concat $all_inputs $all_outputs] {
  foreach clock [port_clocks $port] {
    foreach corner {ss ff} {
      foreach table {arc_max arc_min} {
        if {![dict exists [set ${table}($corner)] [list $port $clock]]} {
          if {$port ni $unconnected} {
            lappend no_arc "$port/$clock/$corner/[expr {$table eq {arc_max} ? {max} : {min}}]"
          }
        }
      }
    }
  }
}
# Each model on its own: with both loaded, the timer takes a pin's arcs from
# the first model and only their delays from the second, so an arc missing
# from the FF model alone would borrow the SS delays unseen
foreach corner {ss ff} {
  set roles {}
  foreach arc_set [[get_lib_cells gse_$corner/gse] timing_arc_sets] {
    dict set roles [list [get_name [$arc_set from]] [get_name [$arc_set to]] [$arc_set role]] 1
  }
  set model_faults {}
  foreach port [concat $all_inputs $all_outputs] {
    if {$port in $unconnected} continue
    set wanted [expr {$port in $all_inputs ? {setup hold} : {{Reg Clk to Q}}}]
    foreach clock [port_clocks $port] {
      foreach role $wanted {
        if {![dict exists $roles [list $clock $port $role]]} {
          lappend model_faults "$port $role to $clock"
        }
      }
    }
  }
  foreach clock {core_clk hclk} {
    foreach role {period width {max clock tree path} {min clock tree path}} {
      if {![dict exists $roles [list $clock $clock $role]]} {
        lappend model_faults "$clock $role"
      }
    }
  }
  result [expr {[llength $model_faults] == 0}] "model gse_$corner" \
    [expr {[llength $model_faults] ? "no arc for [join [lrange $model_faults 0 9] {, }][expr {[llength $model_faults] > 10 ? { ...} : {}}]" :
           "setup and hold at every connected input, clock-to-output at every connected output, both clocks"}]
}

set stray {}
foreach port $unconnected {
  foreach corner {ss ff} {
    if {[dict exists $arc_max($corner) [list $port [port_clocks $port]]]} {
      lappend stray $port
    }
  }
}
result [expr {[llength $no_arc] == 0}] "arcs" \
  [expr {[llength $no_arc] ? "none for [join [lrange $no_arc 0 9] {, }][expr {[llength $no_arc] > 10 ? { ...} : {}}]" :
         "every connected port at both corners: [llength $all_inputs] inputs, [llength $all_outputs] outputs; [llength $unconnected] reserved ports unconnected[expr {[llength $stray] ? ", but [join [lsort -unique $stray] {, }] have arcs" : ""}]"}]

puts ""
puts "Mean clock arrival at the registers (ps): core_clk $arrival(core_clk,ss) SS, $arrival(core_clk,ff) FF;\
 hclk $arrival(hclk,ss) SS, $arrival(hclk,ff) FF"
puts ""
puts "Model arcs and budget slack by port group (ps). Setup and hold are the"
puts "model's requirements at the input pins from the block's clock pin;"
puts "clock-to-output its longest and shortest output delay. Budget slack is"
puts "what the specification's outside budget leaves, with the station clocked"
puts "at the mean arrival."
puts ""
puts [format "%-9s %-6s %-6s %8s %8s %8s %8s   %9s %9s %9s %9s" \
        group corner budget setup hold c2q_max c2q_min in_setup in_hold out_setup out_hold]

proc worst {values kind} {
  if {[llength $values] == 0} {
    return ""
  }
  return [expr {$kind eq "max" ? [tcl::mathfunc::max {*}$values] : [tcl::mathfunc::min {*}$values]}]
}
proc fmt {value} {
  return [expr {$value eq "" ? "-" : [format %.1f $value]}]
}

set negative {}
foreach group $groups {
  lassign $group name clock outside_max outside_min load group_inputs group_outputs
  set period $periods($clock)
  foreach corner {ss ff} {
    set setup {}; set hold {}; set c2q_max {}; set c2q_min {}
    set in_setup {}; set in_hold {}; set out_setup {}; set out_hold {}
    foreach port $all_inputs {
      if {[group_of $port] ne $name || $port in $unconnected} continue
      set key [list $port $clock]
      if {[dict exists $arc_max($corner) $key]} {
        lappend setup    [expr {$period - [dict get $arc_max($corner) $key]}]
        lappend in_setup [dict get $budget_max($corner) $key]
      }
      if {[dict exists $arc_min($corner) $key]} {
        lappend hold    [expr {-[dict get $arc_min($corner) $key]}]
        lappend in_hold [dict get $budget_min($corner) $key]
      }
    }
    foreach port $all_outputs {
      if {[group_of $port] ne $name || $port in $unconnected} continue
      set key [list $port $clock]
      if {[dict exists $arc_max($corner) $key]} {
        lappend c2q_max   [expr {$period - [dict get $arc_max($corner) $key]}]
        lappend out_setup [dict get $budget_max($corner) $key]
      }
      if {[dict exists $arc_min($corner) $key]} {
        lappend c2q_min  [dict get $arc_min($corner) $key]
        lappend out_hold [dict get $budget_min($corner) $key]
      }
    }
    set slacks [list [worst $in_setup min] [worst $in_hold min] [worst $out_setup min] [worst $out_hold min]]
    puts [format "%-9s %-6s %6s %8s %8s %8s %8s   %9s %9s %9s %9s" $name $corner $outside_max \
            [fmt [worst $setup max]] [fmt [worst $hold max]] [fmt [worst $c2q_max max]] [fmt [worst $c2q_min min]] \
            {*}[lmap slack $slacks { fmt $slack }]]
    foreach slack $slacks check {input-setup input-hold output-setup output-hold} {
      if {$slack ne "" && $slack < 0} {
        lappend negative "$name $check $corner [fmt $slack]"
      }
    }
  }
}

# Ports with no budget of the specification: the resets and scan_en
puts ""
puts [format "%-12s %-9s %-6s %8s %8s" port clock corner setup hold]
foreach port {core_rst_n hresetn scan_en} {
  foreach clock [port_clocks $port] {
    foreach corner {ss ff} {
      set key [list $port $clock]
      set setup [expr {[dict exists $arc_max($corner) $key] ? $periods($clock) - [dict get $arc_max($corner) $key] : ""}]
      set hold  [expr {[dict exists $arc_min($corner) $key] ? -[dict get $arc_min($corner) $key] : ""}]
      puts [format "%-12s %-9s %-6s %8s %8s" $port $clock $corner [fmt $setup] [fmt $hold]]
    }
  }
}
puts ""

result [expr {[llength $negative] == 0}] "port budgets" \
  [expr {[llength $negative] ? [join $negative {; }] : "every group at both corners"}]

if {$failures > 0} {
  puts "VIEWS CHECK FAIL: $failures"
  exit 1
}
puts "VIEWS CHECK PASS"
