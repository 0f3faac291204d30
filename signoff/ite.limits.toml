# Kanazawa-ITE, flat block in ASAP7: the specification's limits
kind = "block"
kit = "asap7"

# planned about 50,000 placed instances; ceiling at twice the estimate
cells = 100000

# core clock: 900 MHz at SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.033]

# register clock: 100 MHz, asynchronous to clk
[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# scan shift: both clocks at 100 MHz from the tester
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

# west: memory controller front end
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# south: channel data path
[[timing.port]]
name = "ch_*"
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# notch edges: cipher pipeline, abutting
[[timing.port]]
name = "cph_*"
modes = ["func"]
input_ns = [0.0, 0.390]
output_ns = [0.0, 0.390]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# north: register port on reg_clk
[[timing.port]]
name = "rp_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[limits]
ir_drop_pct = 2

# signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# macro power estimates at 900 MHz, for IR
[power.macro_mw]
fakeram_256x128 = 6.0
fakeram7_128x64 = 3.0
fakeregfile_128x64 = 3.0
fakeram7_64x28 = 1.5

# sustained reads that miss every level: one every 10 cycles (FIGURE miss_read_cycles)
[[goal]]
figure = "bench_miss_read_cycles"
max = 10.0

# node-cache hit to counter response, without contention (FIGURE hit_latency_cycles)
[[goal]]
figure = "bench_hit_latency_cycles"
max = 6

# outline fixed at RTL freeze: 248.184 by 206.820 um bounding box, W = 1.2 H,
# from 52% starting utilization over the L
[[goal]]
figure = "die_area_um2"
min = 51300
max = 51360
