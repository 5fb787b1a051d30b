# ============================================================================
# rev1_layout.tcl  Revision field on release 1.0's routed layout
# ============================================================================

source flow/settings.tcl
source eco/rev1_settings.tcl

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------

proc file_md5 {path} {
  lindex [exec md5sum $path] 0
}

set start_md5 [file_md5 $rev1_start_def]
puts "Start: $rev1_start_def md5 $start_md5, release 1.0 $rev1_release_md5"
if {$start_md5 ne $rev1_release_md5} {
  error "the start DEF is not release 1.0's"
}

open_stage $rev1_start_db {slow fast}

# The database must write back exactly the start DEF
write_def $pnr_dir/start.def
if {[file_md5 $pnr_dir/start.def] ne $rev1_release_md5} {
  error "$rev1_start_db does not write release 1.0's DEF"
}
file delete $pnr_dir/start.def

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Timing of the paths the change touches
# ----------------------------------------------------------------------------

proc worst_path_slack {args} {
  set paths [find_timing_paths {*}$args]
  if {[llength $paths] == 0} {
    return "none"
  }
  format "%.1f" [get_property [lindex $paths 0] slack]
}

# Setup and hold through each touched net at both corners, and the register
# slave's worst hold path
proc report_touched {label nets} {
  set slave_pins [get_pins -quiet {u_regs.*/D u_regs.*/SI}]
  set slave_ports [get_ports {hrdata* hreadyout hresp}]
  foreach corner {slow fast} {
    foreach name $nets {
      puts [format "REV1 %-6s %-4s %-22s setup %8s  hold %8s" $label $corner $name \
        [worst_path_slack -through [get_nets $name] -path_delay max -corner $corner] \
        [worst_path_slack -through [get_nets $name] -path_delay min -corner $corner]]
    }
    puts [format "REV1 %-6s %-4s %-22s setup %8s  hold %8s" $label $corner "register slave" \
      [worst_path_slack -to [concat $slave_pins $slave_ports] -path_delay max -corner $corner] \
      [worst_path_slack -to [concat $slave_pins $slave_ports] -path_delay min -corner $corner]]
    report_checks -to [concat $slave_pins $slave_ports] -path_delay min -corner $corner \
      -fields {slew cap} -digits 1
  }
}

# ----------------------------------------------------------------------------
# Nets by query
# ----------------------------------------------------------------------------

proc plain_name {object} {
  string map {\\ {}} [$object getName]
}

proc find_instance {name} {
  foreach inst [$::block getInsts] {
    if {[plain_name $inst] eq $name} {
      return $inst
    }
  }
  error "instance $name not found"
}

proc find_port {name} {
  foreach bterm [$::block getBTerms] {
    if {[plain_name $bterm] eq $name} {
      return $bterm
    }
  }
  error "port $name not found"
}

proc net_driver {net} {
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    error "net [$net getName] has [llength $drivers] drivers"
  }
  lindex $drivers 0
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc master_of {iterm} {
  [[$iterm getInst] getMaster] getName
}

# Read data bit ahead of its output buffer
set port       [find_port $rev1_port]
set buffer_out [net_driver [$port getNet]]
set buffer     [$buffer_out getInst]
set buffer_in  [signal_inputs $buffer]
if {![string match BUF* [master_of $buffer_out]] || [llength $buffer_in] != 1} {
  error "$rev1_port is not driven by a buffer"
}
set mux_net [$buffer_in getNet]
set mux_out [net_driver $mux_net]
if {[llength [$mux_net getITerms]] != 2 || [llength [$mux_net getBTerms]] != 0} {
  error "[$mux_net getName] feeds more than the output buffer"
}

# Registered data-phase address bits 4, 3 and 2. The flops give QN, the
# inverse of the address bit.
set address_nets {}
foreach name $rev1_address_flops {
  set output [[find_instance $name] findITerm QN]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    error "$name has no QN net"
  }
  lappend address_nets [$output getNet]
}
lassign $address_nets address4_n address3_n address2_n

puts "Read data: $rev1_port, buffer [plain_name $buffer], net [$mux_net getName] from\
  [plain_name [$mux_out getInst]]/[[$mux_out getMTerm] getName] ([master_of $mux_out])"
puts "Address: [lmap net $address_nets {$net getName}]"

# ----------------------------------------------------------------------------
# Spares
# ----------------------------------------------------------------------------

# A spare is free while its output is open and every input is on a tie net
proc spare_free {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] ne "NULL"} {
    return 0
  }
  foreach input [signal_inputs $inst] {
    set net [$input getNet]
    if {$net eq "NULL" || [master_of [net_driver $net]] ne $::spare_tie} {
      return 0
    }
  }
  return 1
}

proc inst_distance {first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}
}

# Clusters by distance of their first tie cell from the read multiplexer
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_\d+)_tie_0$} [$inst getName] -> cluster]} {
    lappend clusters [list $cluster [inst_distance $inst [$mux_out getInst]]]
  }
}
set chosen {}
foreach entry [lsort -real -index 1 $clusters] {
  lassign $entry cluster distance
  set picks {}
  foreach kind $rev1_spare_kinds {
    for {set copy 0} {1} {incr copy} {
      set inst [$block findInst ${cluster}_${kind}_$copy]
      if {$inst eq "NULL" || [spare_free $inst]} {
        break
      }
    }
    if {$inst ne "NULL"} {
      lappend picks $inst
    }
  }
  if {[llength $picks] == [llength $rev1_spare_kinds]} {
    set chosen $picks
    puts [format "Spares: cluster %s at %.1f um, %s" $cluster $distance [lmap inst $picks {$inst getName}]]
    break
  }
}
if {$chosen eq ""} {
  error "no cluster has a free [join $rev1_spare_kinds { and }]"
}
lassign $chosen decoder inverter gate

# ----------------------------------------------------------------------------
# Before
# ----------------------------------------------------------------------------

read_spef -corner slow $rev1_start_spef
read_spef -corner fast $rev1_start_spef
set ::clock_tree_built 1
read_constraints $sdc_file
report_corners {slow fast}
report_touched before [list [$mux_net getName] [$address4_n getName] [$address3_n getName] [$address2_n getName]]

# ----------------------------------------------------------------------------
# Reconnection
# ----------------------------------------------------------------------------

# The spares and their tie nets are held, and a held cell's pins cannot be
# connected, so both are released for the edit and held again after it.
set tie_nets {}
foreach inst $chosen {
  foreach input [signal_inputs $inst] {
    if {[$input getNet] ni $tie_nets} {
      lappend tie_nets [$input getNet]
    }
  }
}
foreach object [concat $chosen $tie_nets] {
  $object setDoNotTouch 0
}

foreach inst $chosen {
  foreach input [signal_inputs $inst] {
    $input disconnect
  }
}

# The STATUS row from the flops alone: NAND2(~a3, ~a2) gives (a3 | a2), and
# hrdata[4] = mux | STATUS select = OAI21(A1 = ~a4, A2 = a3 | a2, B = ~mux)
set decode [odb::dbNet_create $block $rev1_decode_net]
[$decoder findITerm A] connect $address3_n
[$decoder findITerm B] connect $address2_n
[$decoder findITerm Y] connect $decode

$mux_out disconnect
set mux_kept [odb::dbNet_create $block $rev1_mux_net]
$mux_out connect $mux_kept
[$inverter findITerm A] connect $mux_kept

set mux_inverted [odb::dbNet_create $block $rev1_mux_n_net]
[$inverter findITerm Y] connect $mux_inverted
[$gate findITerm B] connect $mux_inverted
[$gate findITerm A1] connect $address4_n
[$gate findITerm A2] connect $decode
[$gate findITerm Y] connect $mux_net

foreach object [concat $chosen $tie_nets] {
  $object setDoNotTouch 1
}

set touched [concat [list $mux_net $mux_kept $mux_inverted $decode $address4_n $address3_n $address2_n] $tie_nets]
set touched_names [lmap net $touched {$net getName}]
puts "Touched nets: $touched_names"

# ----------------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------------

# The router moves neighbouring wires to make way, clock trunks among them.
# Every other net's wiring is therefore set aside and its shapes stand in
# as special wiring for the route, and the wiring is given back after it.
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

proc via_origin {shape via} {
  set box [$via getBBox]
  list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]
}

set held {}
set held_shapes 0
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [via_origin $shape $via] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr held_shapes
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire $swire]
}
puts "Held wiring: [llength $held] nets, $held_shapes shapes"

set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getName] ni $touched_names &&
      [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unrouted [$net getName]
  }
}
if {[llength $unrouted] > 0} {
  error "nets without wiring outside the change: [lrange $unrouted 0 9]"
}

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

set_net_routing -layers $rev1_net_layers [get_nets $touched_names]
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -verbose

file delete $pnr_dir/9_eco_drc.rpt
detailed_route \
  -bottom_routing_layer $rev1_bottom_layer \
  -top_routing_layer $rev1_top_layer \
  -skip_antennas \
  -output_drc $pnr_dir/9_eco_drc.rpt \
  -verbose 1

foreach entry $held {
  lassign $entry net wire swire
  odb::dbSWire_destroy $swire
  $net clearSpecial
  $wire attach $net
}

foreach net $touched {
  if {[$net getWire] eq "NULL"} {
    error "[$net getName] is not routed"
  }
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

file delete $pnr_dir/9_eco_check.rpt
detailed_route -check_only -output_drc $pnr_dir/9_eco_check.rpt -verbose 1
set violations 0
if {[file exists $pnr_dir/9_eco_check.rpt]} {
  set report [open $pnr_dir/9_eco_check.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $report]]
  close $report
}
set antennas [check_antennas]
set opens [check_wiring]
check_placement -verbose
check_macros
check_supplies
puts "Routing: $violations violations, $antennas antenna violations, $opens wiring faults"
if {$violations > 0 || $opens > 0} {
  error "the change leaves $violations routing violations and $opens wiring faults"
}

save_stage 9_eco
write_verilog $pnr_dir/9_eco.v

# ----------------------------------------------------------------------------
# After
# ----------------------------------------------------------------------------

extract_parasitics -ext_model_file $rc_rules
write_spef $pnr_dir/9_eco.spef
read_spef -corner slow $pnr_dir/9_eco.spef
read_spef -corner fast $pnr_dir/9_eco.spef
read_constraints $sdc_file
check_constraints
report_corners {slow fast}
report_touched after [list [$mux_net getName] [$address4_n getName] [$address3_n getName] [$address2_n getName] \
  [$mux_kept getName] [$mux_inverted getName] [$decode getName]]
report_checks -path_delay max -group_path_count 5 -format end -digits 1
report_checks -path_delay min -group_path_count 5 -format end -digits 1 -corner fast
