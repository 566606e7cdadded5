# Sugarbird-AXE derivative, power ECO 2 (SRAM clocks gated by access): sign-off limits, the derivative's from the implementation requirements, unchanged

kind = "block"
kit = "asap7"

# ceiling: twice the planned 50,000 cells, the estimate at six slots
cells = 100000

[limits]
# 3% static drop per rail at 1.25 times the workload power; drop is linear in current
ir_drop_pct = 2.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings and asynchronous inputs: one core_clk period
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["core_clk"]
modes = ["func", "mbist"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func", "mbist"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["test_clk"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.030]

# four divided shift clocks, a quarter period apart
[[timing.clock]]
name = ["shift_clk0", "shift_clk1", "shift_clk2", "shift_clk3"]
modes = ["func", "shift", "capture", "mbist"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# match interface, west
[[timing.port]]
name = ["hit_*", "nxt_*", "hnd_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# deparser, east
[[timing.port]]
name = ["dp_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# AHB-Lite, south
[[timing.port]]
name = ["ahb_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

# test pins, south, in every mode
[[timing.port]]
name = ["test_*"]
modes = ["func", "shift", "capture", "mbist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# every other port in the test modes, at the test pins' budget
[[timing.port]]
name = ["*"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# clock inputs
[[timing.port]]
name = ["core_clk", "ahb_hclk", "test_clk"]
driver = "BUFx4_ASAP7_75t_R"

# drivers and loads
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

# throughput: accepted hits per cycle with hits always offered, in percent
[[goal]]
figure = "bench_hit_rate_pct"
min = 99.9

# latency: hit at the input to the header at nxt or dp, over every run
[[goal]]
figure = "bench_max_latency_cycles"
max = 10

# outline: the derivative's, 164.052 x 272.160 um, unchanged by the ECO
[[goal]]
figure = "die_area_um2"
max = 44700
