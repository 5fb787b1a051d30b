# Maglichen-GSE engine, level gse4_lp (four lanes, SRAM clocks gated): the specification's limits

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

# power is judged on the bench's workload run, as for release 2.0
workload = "test=workload"

# clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.0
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

# particle in and result out, abutting the network station
[[timing.port]]
name = ["particle_*", "result_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

# grid load and unload, through the station's buffers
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

# interpolate latency at most 24 + 64/4 = 40 cycles
[[goal]]
figure = "bench_max_interp_latency_cycles"
max = 40

# the latency is one fixed value over every run
[[goal]]
figure = "interp_latency_spread_cycles"
value = "bench_max_interp_latency_cycles - bench_min_interp_latency_cycles"
max = 0

# outline frozen after the first full pass: a 275.18 x 110.16 um core at
# 53% starting utilization, 5:2, with a 2.16 um margin, gives a
# 279.50 x 114.48 um die
[[goal]]
figure = "die_area_um2"
max = 32000

# power on the bench's workload run at TT, the same run that gave release
# 2.0's 121.7 mW; the SRAMs' clock pins are gated by their enables
[[goal]]
figure = "power_mw"
max = 92
