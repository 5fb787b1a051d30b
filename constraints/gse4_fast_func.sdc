# ============================================================================
# gse4_fast_func.sdc  Functional mode at 1.1 GHz, in ps and fF
# ============================================================================

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period 909  [get_ports core_clk]
create_clock -name hclk     -period 2000 [get_ports hclk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk hclk}]

# The flow sources this file again once the tree is built, and from then on
# the clocks are propagated and port delays count from the registers' arrival.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ============================================================================
# Mode
# ============================================================================

# Scan shift is off in functional mode. Holding scan_en low times the capture
# paths through the scan flops and clock gates, and leaves shift to its own mode.
set_case_analysis 0 [get_ports scan_en]

# ============================================================================
# Environment
# ============================================================================

# Ports by interface
set particle_inputs  [get_ports {particle_valid particle_data[*] result_ready}]
set particle_outputs [get_ports {particle_ready result_valid result_data[*]}]
set grid_inputs      [get_ports {grid_load_valid grid_load_data[*] grid_unload_ready}]
set grid_outputs     [get_ports {grid_load_ready grid_unload_valid grid_unload_data[*]}]
set bus_inputs       [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs      [get_ports {hreadyout hresp hrdata[*]}]
set scan_outputs     [get_ports {scan_out[*]}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

set_load 4 [concat $particle_outputs $grid_outputs $scan_outputs]
set_load 8 $bus_outputs

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM has a typical view only, which is derated by 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# Port budgets count from the mean clock arrival at the registers
set core_outside   [at_mean_arrival core_clk]
set fabric_outside [at_mean_arrival hclk]

# ============================================================================
# Core clock: particle in and result out
# ============================================================================

set_input_delay  {*}$core_outside -max 450 $particle_inputs
set_input_delay  {*}$core_outside -min 0   $particle_inputs
set_output_delay {*}$core_outside -max 450 $particle_outputs
set_output_delay {*}$core_outside -min 0   $particle_outputs

# ============================================================================
# Core clock: grid load and unload
# ============================================================================

set_input_delay  {*}$core_outside -max 500 $grid_inputs
set_input_delay  {*}$core_outside -min 0   $grid_inputs
set_output_delay {*}$core_outside -max 500 $grid_outputs
set_output_delay {*}$core_outside -min 0   $grid_outputs

# ============================================================================
# Core clock: scan chains 0 to 15
# ============================================================================

# The scan ports are idle in functional mode. A small outside budget lets the
# chain ends sit anywhere in the block.
set core_scan_inputs  {}
set core_scan_outputs {}
for {set chain 0} {$chain < 16} {incr chain} {
  lappend core_scan_inputs  "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_outside -max 100 [get_ports $core_scan_inputs]
set_input_delay  {*}$core_outside -min 0   [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max 100 [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0   [get_ports $core_scan_outputs]

# ============================================================================
# Fabric clock: AHB-Lite register slave
# ============================================================================

set_input_delay  {*}$fabric_outside -max 1000 $bus_inputs
set_input_delay  {*}$fabric_outside -min 0    $bus_inputs
set_output_delay {*}$fabric_outside -max 1000 $bus_outputs
set_output_delay {*}$fabric_outside -min 0    $bus_outputs

# ============================================================================
# Fabric clock: scan chain 16
# ============================================================================

set_input_delay  {*}$fabric_outside -max 100 [get_ports {scan_in[16]}]
set_input_delay  {*}$fabric_outside -min 0   [get_ports {scan_in[16]}]
set_output_delay {*}$fabric_outside -max 100 [get_ports {scan_out[16]}]
set_output_delay {*}$fabric_outside -min 0   [get_ports {scan_out[16]}]

# ============================================================================
# Clock domain crossings
# ============================================================================

# The commit request and the status bits enter the core through two-flop
# synchronizers, and the configuration snapshot they qualify holds still until
# the acknowledge returns. One core period bounds the skew among these bits.
set_max_delay 909 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]

# The snapshot is held across the crossing, so the two clocks have no hold relation
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# The acknowledge and the core status reach the register domain through
# two-flop synchronizers. One core period bounds their skew.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]

# Each synchronizer samples a level that holds for several cycles, so no hold relation applies
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]

# ============================================================================
# Asynchronous resets
# ============================================================================

# The reset pins are asynchronous. Each is given its own domain's clock so that
# it is not left without an input delay, and the exceptions below replace the
# timing that this delay would imply.
set_input_delay 0 -clock core_clk [get_ports core_rst_n]
set_input_delay 0 -clock hclk     [get_ports hresetn]

# core_rst_n reaches only the asynchronous clear and set of the core reset
# synchronizer, which releases it on its own clock. One core period bounds it.
set_max_delay 909 -ignore_clock_latency -from [get_ports core_rst_n]

# Release is retimed by the synchronizer, so the pin has no removal relation to the clock
set_false_path -hold -from [get_ports core_rst_n]

# hresetn reaches only the register domain's reset synchronizer. One fabric
# period bounds it.
set_max_delay 2000 -ignore_clock_latency -from [get_ports hresetn]

# Release is retimed by the synchronizer, so the pin has no removal relation to the clock
set_false_path -hold -from [get_ports hresetn]
