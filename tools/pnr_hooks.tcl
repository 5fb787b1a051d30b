# ============================================================================
# pnr_hooks.tcl  Options that only laypnr takes
# ============================================================================

# The flow's scripts also run in openroad, which has none of these.
if {[info commands set_signoff_aim] ne ""} {

  # laypnr's tree builder spends skew on data paths unless it is bounded.
  set ::cts_tool_args [list -max_skew $::clock_max_skew]

  # The FF libraries lack a few XNOR2 and XOR2 arcs of the SS ones. laypnr
  # says so (STA-1122) at the first timing, which the constraints' port
  # budgets may start.
  lappend ::sdc_tolerated_messages STA-1122
}
