# ============================================================================
# sram_gates.tcl  Gated SRAM clock branches: tap, gate, driver, pin
# ============================================================================
#
# Sourced by cts.tcl only where the level's settings set sram_clock_gates,
# whose sources put each SRAM clock pin behind a clock gate of its own. The
# gate is a branch cell like the buffers: it leaves the tree while the tree
# is built, then joins the ungated tree at a tap early enough that gate,
# driver and the buffers ahead of the gate reach the pin about
# sram_clock_lead ahead of the bank flops at FF.

# The clock gate that drives an SRAM clock pin, through any buffers
proc sram_pin_gate {iterm} {
  set pin_name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "$pin_name: its clock is not connected"
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
    if {[llength $drivers] != 1} {
      error "$pin_name: [$net getName] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      error "$pin_name: $master [$driver getName] stands between the pin and its clock gate"
    }
    set iterm [$driver findITerm A]
  }
}

# Before the tree: each gate's clock input leaves the tree, and the pin
# stays on the gate's output. Returns {macro pin gate root_net} for each pin.
proc sram_gates_leave_tree {block} {
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::macro_master} {
      continue
    }
    foreach pin $::sram_clock_pins {
      set gate [sram_pin_gate [$inst findITerm $pin]]
      set clock_iterm [$gate findITerm CLK]
      lappend gates [list $inst $pin $gate [[$clock_iterm getNet] getName]]
      $clock_iterm disconnect
    }
  }
  if {[llength $gates] != $::banks * [llength $::sram_clock_pins]} {
    error "found [llength $gates] gated SRAM clock pins, expected [expr {$::banks * [llength $::sram_clock_pins]}]"
  }
  return $gates
}

# The bank's register clock pins, without its clock gates
proc bank_register_clocks {bank} {
  set pins {}
  foreach pin [get_pins -quiet -filter "is_register_clock" "$bank.*/CLK"] {
    if {![string match ICG* [get_property [get_property $pin instance] ref_name]]} {
      lappend pins $pin
    }
  }
  return $pins
}

# After the tree: each gate taps the ungated branch that passes closest to
# its pin among those that reach it sram_gate_allowance before the target,
# moves beside the pin, and drives the pin through a driver of its own.
# Small buffers ahead of the gate then make up the delay.
proc build_sram_gated_branches {block gates} {
  set branches {}
  foreach entry $gates {
    lassign $entry inst pin gate root_name
    set name [string map {\\ {}} [$inst getName]]
    regsub {\.u_sram\.u_macro$} $name "" bank
    set bank_clocks [bank_register_clocks $bank]
    if {[llength $bank_clocks] == 0} {
      error "$name: no bank flops under $bank"
    }
    set target [expr {[mean_arrival $bank_clocks] - $::sram_clock_lead}]
    set limit  [expr {$target - $::sram_gate_allowance}]

    lassign [[$inst findITerm $pin] getAvgXY] found pin_x pin_y
    set tap ""
    foreach net [ungated_nets [$block findNet $root_name]] {
      foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        set reach [distance $x $y $pin_x $pin_y]
        if {($tap eq "" || $reach < $tap_reach) && [get_property [sta_pin $iterm] arrival_min_rise] < $limit} {
          set tap $net
          set tap_reach $reach
        }
      }
    }
    if {$tap eq ""} {
      error "$name/$pin: no clock branch reaches it $::sram_gate_allowance ps before its target"
    }
    lappend branches [list $name $pin $gate $bank_clocks $target $pin_x $pin_y $tap $tap_reach]
  }

  # Taps are all chosen before the first gate joins, so that no pin taps the
  # branch of another.
  set built {}
  foreach branch $branches {
    lassign $branch name pin gate bank_clocks target pin_x pin_y tap tap_reach
    [$gate findITerm CLK] connect $tap
    $gate setLocation $pin_x $pin_y
    $gate setPlacementStatus PLACED
    lappend ::sram_buffers [get_cells [string map {\\ {}} [$gate getName]]]
    set driver [add_sram_buffer $::sram_clock_driver "$name/$pin" $pin_x $pin_y]
    lappend built [list $name $pin $gate $bank_clocks $target $pin_x $pin_y [$tap getName] $tap_reach]
  }
  estimate_parasitics -placement

  for {set round 1} {$round < $::sram_buffer_limit} {incr round} {
    set added 0
    foreach branch $built {
      lassign $branch name pin gate bank_clocks target pin_x pin_y
      if {$target - [mean_arrival [get_pins "$name/$pin"]] > $::sram_buffer_step / 2} {
        add_sram_buffer $::sram_clock_buffer "[string map {\\ {}} [$gate getName]]/CLK" $pin_x $pin_y
        incr added
      }
    }
    if {$added == 0} {
      break
    }
    estimate_parasitics -placement
  }

  foreach branch $built {
    lassign $branch name pin gate bank_clocks target pin_x pin_y tap_name tap_reach
    puts [format "%s/%s: tap %s at %.1f um, gate %s, %.1f ps against %.1f ps at the bank flops at FF" \
      $name $pin $tap_name $tap_reach [string map {\\ {}} [$gate getName]] \
      [mean_arrival [get_pins "$name/$pin"]] [mean_arrival $bank_clocks]]
  }
}
