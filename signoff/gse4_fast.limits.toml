# Maglichen-GSE engine, level gse4_fast (release 2.1 at 1.1 GHz): the specification's limits

kind = "block"
kit = "asap7"

# planned size is about 100,000 placed cells at four lanes; this ceiling is
# twice that
cells = 200000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# each SRAM is taken at 6 mW; sign-off adds this to the SRAM's own Liberty
# power, so the static IR drop is judged on more than 6 mW per SRAM
[power]
macro_mw.fakeregfile_128x64 = 6.0

# power is judged on the bench's workload run, which must run the core
# clock at this level's period
workload = "test=workload"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 2.0
uncertainty_ns = [0.008, 0.060]

# clocks in scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.060]

# particle in and result out, abutting the network station; the station's
# 450 ps is its own delay and does not shrink with the period
[[timing.port]]
name = ["particle_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# grid load and unload, through the station's buffers, whose 500 ps does
# not shrink with the period either
[[timing.port]]
name = ["grid_load_*", "grid_unload_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# AHB-Lite register slave on the fabric clock
[[timing.port]]
name = ["hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8

# this level is built with four lanes
[[goal]]
figure = "bench_lanes"
min = 4
max = 4

# sustained throughput: one particle each 64/4 = 16 cycles
[[goal]]
figure = "bench_particle_cycles"
max = 16

# interpolate latency at most 24 + 64/4 = 40 cycles; release 2.1's 34
# is kept, so that the level is a drop-in at the same cycle behaviour
[[goal]]
figure = "bench_max_interp_latency_cycles"
max = 34

# the latency is one fixed value over every run
[[goal]]
figure = "interp_latency_spread_cycles"
value = "bench_max_interp_latency_cycles - bench_min_interp_latency_cycles"
max = 0

# release 2.0's outline, kept so that this level is a drop-in for it: a
# 275.18 x 110.16 um core at 53% starting utilization, 5:2, with a
# 2.16 um margin, gives a 279.50 x 114.48 um die
[[goal]]
figure = "die_area_um2"
max = 32000

# power on the bench's workload run at TT and 1.1 GHz; of release 2.1's
# 86.8 mW, the 48 mW added for the SRAMs does not scale with the clock and
# the other 38.8 mW scaled by 1.1 is 42.7 mW, so 90.7 mW in all, and about
# 5 mW is left for the cells that closure sizes up, adds or swaps to SLVT
[[goal]]
figure = "power_mw"
max = 96
