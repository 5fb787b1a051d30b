# ============================================================================
# gse_model.sdc  Additions to the functional constraints for the timing models
# ============================================================================
#
# The timing models are written from the functional constraints without the
# driving cell, followed by this file, so that every input that reaches a
# register has a setup and a hold arc. In ps.

# scan_en is static in each mode. Left free here, it gets arcs against both
# clocks, for a top that drives it from a register.
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock core_clk [get_ports scan_en]
set_input_delay 0 -clock hclk -add_delay [get_ports scan_en]

# Each reset pin reaches only the asynchronous clear and set of its domain's
# reset synchronizer. Timed as a plain input of that domain, it gets setup
# and hold arcs, which stand for recovery and removal at those flops. The
# synchronizer retimes the release, so the top need not meet them.
unset_path_exceptions -from [get_ports core_rst_n]
unset_path_exceptions -from [get_ports hresetn]
