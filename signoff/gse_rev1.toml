# ============================================================================
# gse_rev1.toml  Sign-off configuration of release 1.1, a metal-only change
# ============================================================================

include = "signoff/gse.limits.toml"
design  = "$build/rev1/design.json"

# The build folder, which make passes as -D build=...
[vars]
build = "build"

# Netlist resynthesized from the patched RTL, and the changed layout
[files]
synth = "$build/rev1/synth/gse.v"
def   = "$build/rev1/final/gse.def"
gds   = "$build/rev1/final/gse.gds"

# SRAM views
[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/fakeregfile_128x64.sv"]

# Directed run for the mutant and coverage checks, with the patched model:
# a core reset swept across the apply of a commit
[[extra_bench]]
top      = "gse_directed_tb"
files    = ["$build/rev1/src/tb/fakeregfile_128x64.sv", "$build/rev1/src/model/gse_model.sv", "tests/gse_directed_tb.sv"]
plusargs = ["+test=commit_reset"]

# ----------------------------------------------------------------------------
# Change against release 1.0
# ----------------------------------------------------------------------------

# Level gse's routed layout, as make rebuilds it from the unpatched sources
[frozen]
start  = "$build/final/gse.def"
keep   = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9"]
except = ["net2973", "rev1_hrdata4_mux", "rev1_hrdata4_mux_n", "rev1_status_decode", "_006235_", "_006234_", "_006233_", "spare_00_low_0", "spare_00_low_1"]
reason = "the revision field is a NAND2, an inverter and an OAI21 of spare cluster spare_00 ahead of the hrdata[4] output buffer: net2973 gets the OAI21 as its driver, the read multiplexer's gate drives the new net rev1_hrdata4_mux into the inverter and on as rev1_hrdata4_mux_n, the NAND2 decodes the address bit 3 and 2 nets _006234_ and _006233_ into the new net rev1_status_decode, the OAI21 also loads the address bit 4 net _006235_, and the spares leave the tie nets spare_00_low_0 and spare_00_low_1; these nets alone are routed again"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "nets_rerouted"

# Hand-off views: the abstract equals release 1.0's, and the timing models
# and clock arrivals of release 1.1 are committed under views_rev1/ by
# 'make update_views_rev1'
[[rebuilt]]
committed = "views/gse.lef"
built     = "$build/rev1/views/gse.lef"

[[rebuilt]]
committed = "views_rev1/gse.lef"
built     = "$build/rev1/views/gse.lef"

[[rebuilt]]
committed = "views_rev1/gse_*.lib"
built     = "$build/rev1/views/gse_*.lib"

[[rebuilt]]
committed = "views_rev1/gse_*_arrival.txt"
built     = "$build/rev1/views/gse_*_arrival.txt"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/gse_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/gse_shift.sdc"]

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by placement, so the RTL's scan outputs are tied low"

# ----------------------------------------------------------------------------
# Port budgets that the specification leaves to the block
# ----------------------------------------------------------------------------

# Scan ports are idle in functional mode
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# The tester takes a fifth of the 100 MHz shift period on each side
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

# The functional ports keep their budgets while the chains shift
[[timing.port]]
name      = ["particle_*", "result_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["grid_load_*", "grid_unload_*"]
modes     = ["shift"]
input_ns  = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["shift"]
input_ns  = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 8

# Clocks, asynchronous resets and the static scan enable
[[timing.port]]
name   = ["core_clk", "hclk", "core_rst_n", "hresetn", "scan_en"]
driver = "BUFx4_ASAP7_75t_R"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hrdata[24]", "hrdata[25]", "hrdata[26]", "hrdata[27]", "hrdata[28]", "hrdata[29]", "hrdata[30]", "hrdata[31]"]
reason = "no register has a field above bit 23, and unlisted bits read as 0"

[[allow]]
what   = "unread_input"
names  = ["particle_data[112]", "particle_data[113]", "particle_data[114]", "particle_data[115]",
          "particle_data[116]", "particle_data[117]", "particle_data[118]", "particle_data[119]",
          "particle_data[120]", "particle_data[121]", "particle_data[122]", "particle_data[123]",
          "particle_data[124]", "particle_data[125]", "particle_data[126]", "particle_data[127]"]
reason = "bits 127:112 of the particle record are reserved and ignored"

[[allow]]
what   = "unread_input"
names  = ["hwdata[24]", "hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no register has a field above bit 23, so writes to those bits are ignored"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] decides whether a transfer is taken"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset.u_first", "u_core_reset.u_second"]
reason = "the core reset pin asserts the core reset synchronizer at once and is released by it on core_clk"

[[crossing]]
scheme = "reset"
from   = ["hresetn"]
to     = ["u_bus_reset.u_first", "u_bus_reset.u_second"]
reason = "the register reset pin asserts the register reset synchronizer at once and is released by it on hclk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_config_sync.request", "u_config_sync.acknowledge", "u_control.configured", "u_core_reset.u_second"]
reason = "the commit request, its acknowledge and the two status bits (core in reset, core configured) are levels that each enter a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.snap_interp", "u_regs.snap_cutoff", "u_regs.snap_scale", "u_regs.snap_origin", "u_regs.snap_clear",
          "u_regs.snap_unload"]
reason = "the configuration snapshot holds still from the commit until the acknowledge returns, and the core takes it only on the synchronized commit request"
