# ============================================================================
# scan_swap.tcl  Swap every plain flop for its mux-scan twin
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/1_floorplan.odb

set db    [ord::get_db]
set block [ord::get_db_block]

set scan_enable_net [[$block findBTerm $scan_enable] getNet]
if {$scan_enable_net eq "NULL"} {
  error "port $scan_enable drives no net"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The reset synchronizers have no scan twin and stay as they are. A new
# instance takes over the old one's name, nets and region.
set swapped   0
set inverted  0
set flops     {}
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin ne ""} {
    lappend flops [list $inst [$db findMaster $twin]]
  }
}

foreach flop $flops {
  lassign $flop inst twin
  set name  [$inst getName]
  set group [$inst getGroup]
  set d_net   [[$inst findITerm D] getNet]
  set clk_net [[$inst findITerm CLK] getNet]
  set q_term  [$inst findITerm QN]
  set has_qn  [expr {$q_term ne "NULL"}]
  if {!$has_qn} {
    set q_term [$inst findITerm Q]
  }
  set q_net [$q_term getNet]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }

  [$scan_flop findITerm CLK] connect $clk_net
  [$scan_flop findITerm SE]  connect $scan_enable_net
  if {$q_net ne "NULL"} {
    [$scan_flop findITerm QN] connect $q_net
  }

  if {$has_qn} {
    [$scan_flop findITerm D] connect $d_net
  } else {
    # Q becomes QN, so D is taken inverted.
    set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter] "${name}_d_inv"]
    if {$group ne "NULL"} {
      $group addInst $inverter
    }
    set d_bar [odb::dbNet_create $block "${name}_d_bar"]
    [$inverter findITerm A] connect $d_net
    [$inverter findITerm Y] connect $d_bar
    [$scan_flop findITerm D] connect $d_bar
    incr inverted
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties the test enable of the clock gates it infers low, so the
# chains behind a closed gate would stop in shift mode. Every gate takes the
# scan enable instead.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  if {[$test_enable getNet] ne $scan_enable_net} {
    $test_enable disconnect
    $test_enable connect $scan_enable_net
    incr gates
  }
}

global_connect
check_supplies -floorplanning
puts "Swapped $swapped flops to scan flops, $inverted with an inverter on D"
puts "Gave $gates clock gates the scan enable"

# ----------------------------------------------------------------------------
# Left unswapped
# ----------------------------------------------------------------------------

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDF* $name] && ![string match ICG* $name]} {
    puts "Not scanned: [$inst getName] ($name)"
  }
}

check_constraints

save_stage 2_scan_swap
