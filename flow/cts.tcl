# ============================================================================
# cts.tcl  Clock trees, SRAM clock branches and timing repair
# ============================================================================

source flow/settings.tcl
open_stage $pnr_dir/5_detail_place.odb {slow fast}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM clock pins off the tree
# ----------------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked well
# before their bank flops. Where the level gates each pin, its gate leaves
# the tree instead, and the pin stays on the gate's output.
set sram_gated [expr {[info exists sram_clock_gates] && $sram_clock_gates}]
set sram_clocks {}
if {$sram_gated} {
  source flow/sram_gates.tcl
  set sram_gates [sram_gates_leave_tree $block]
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
      continue
    }
    foreach pin $sram_clock_pins {
      set iterm [$inst findITerm $pin]
      lappend sram_clocks [list $inst $iterm [[$iterm getNet] getName]]
      $iterm disconnect
    }
  }
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis \
  -root_buf $clock_root_buffer \
  -buf_list $clock_buffers \
  -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_span \
  {*}$cts_tool_args

estimate_parasitics -placement
report_clock_skew

# ----------------------------------------------------------------------------
# SRAM clock branches
# ----------------------------------------------------------------------------

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

# Nets that carry the clock ungated: the root net and every net behind its
# buffers, but none behind a clock gate
proc ungated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set nets [concat $nets [ungated_nets [[$inst findITerm Y] getNet]]]
    }
  }
  return $nets
}

proc distance {x0 y0 x1 y1} {
  expr {hypot($x1 - $x0, $y1 - $y0) / $::dbu}
}

# Early arrival at FF, where the macro's hold binds
proc mean_arrival {pins} {
  set arrivals {}
  foreach pin $pins {
    lappend arrivals [get_property $pin arrival_min_rise]
  }
  expr {[tcl::mathop::+ {*}$arrivals] / double([llength $arrivals])}
}

# Near the macros the ungated clock only feeds the bank clock gates, which
# the tree reaches well ahead of the bank flops. Each macro therefore taps
# the ungated branch that passes closest to its clock pins. A clock buffer
# beside the macro drives its two clock pins (50 fF), and small buffers ahead
# of it make up the delay.
proc add_sram_buffer {master pins x y} {
  set buffer [insert_buffer -buffer_cell $master -load_pins [get_pins $pins] \
    -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
    -buffer_name sram_clock_buffer -net_name sram_clock]
  lappend ::sram_buffers $buffer
  return [get_full_name $buffer]
}

set sram_buffers {}
if {$sram_gated} {
  build_sram_gated_branches $block $sram_gates
}
set macros [dict create]
foreach entry $sram_clocks {
  lassign $entry inst iterm net_name
  dict lappend macros $inst [list $iterm $net_name]
}

set taps [dict create]
dict for {inst pins} $macros {
  set name [string map {\\ {}} [$inst getName]]
  regsub {\.u_sram\.u_macro$} $name "" bank
  set bank_clocks [get_pins -quiet -filter "is_register_clock" "$bank.*/CLK"]
  if {[llength $bank_clocks] == 0} {
    error "$name: no bank flops under $bank"
  }
  set target [expr {[mean_arrival $bank_clocks] - $sram_clock_lead}]

  lassign [lindex $pins 0] first_pin root_name
  lassign [$first_pin getAvgXY] found pin_x pin_y
  set tap ""
  foreach net [ungated_nets [$block findNet $root_name]] {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      set reach [distance $x $y $pin_x $pin_y]
      if {($tap eq "" || $reach < $tap_reach) && [get_property [sta_pin $iterm] arrival_min_rise] < $target} {
        set tap $net
        set tap_reach $reach
      }
    }
  }
  if {$tap eq ""} {
    error "$name: no clock branch found"
  }
  dict set taps $inst [list $name $bank_clocks $target $pin_x $pin_y $tap $tap_reach]
}

# Taps are all chosen before the first buffer goes in, so that no macro taps
# the branch of another.
set branches [dict create]
dict for {inst pins} $macros {
  lassign [dict get $taps $inst] name bank_clocks target pin_x pin_y tap tap_reach
  set clock_pins {}
  foreach pin $pins {
    [lindex $pin 0] connect $tap
    lappend clock_pins "$name/[[[lindex $pin 0] getMTerm] getName]"
  }
  set driver [add_sram_buffer $sram_clock_driver $clock_pins $pin_x $pin_y]
  dict set branches $inst [list $name $bank_clocks $target $clock_pins "$driver/A" $pin_x $pin_y [$tap getName] $tap_reach]
}
estimate_parasitics -placement

for {set round 1} {$round < $sram_buffer_limit} {incr round} {
  set added 0
  dict for {inst branch} $branches {
    lassign $branch name bank_clocks target clock_pins driver_input pin_x pin_y
    if {$target - [mean_arrival [get_pins $clock_pins]] > $sram_buffer_step / 2} {
      add_sram_buffer $sram_clock_buffer $driver_input $pin_x $pin_y
      incr added
    }
  }
  if {$added == 0} {
    break
  }
  estimate_parasitics -placement
}

# Repair keeps its hands off these buffers.
set_dont_touch $sram_buffers

dict for {inst branch} $branches {
  lassign $branch name bank_clocks target clock_pins driver_input pin_x pin_y tap_name tap_reach
  puts [format "%s: tap %s at %.1f um, %.1f ps against %.1f ps at the bank flops at FF" $name $tap_name \
    $tap_reach [mean_arrival [get_pins $clock_pins]] [mean_arrival $bank_clocks]]
}

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

time_with_tree -placement
check_constraints

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_corners {slow fast}
report_clock_skew
report_clock_latency
report_design_area

check_macros
check_supplies
check_constraints

save_stage 6_cts
