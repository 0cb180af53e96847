# greenfinch_dpc: the specification's limits for the top level (spine and eight corrector partitions)
kind = "block"
kit = "asap7"
cells = 36000

[limits]
ir_drop_pct = 2.3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 3.0

# Clocks, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.075, 0.075]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.075, 0.075]

# Port budgets, functional mode
[[timing.port]]
name = ["in_code", "in_valid"]
modes = ["func"]
input_ns = [0.0, 0.355]

[[timing.port]]
name = ["lb_*"]
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = ["out_code", "out_valid"]
modes = ["func"]
output_ns = [0.0, 0.400]

[[timing.port]]
name = ["h*"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.25]

# Port budgets, scan shift: the tester gets 30% of the shift period on each side
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

# Drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Throughput, latency and adaptation, from the workload's FIGURE lines
[[goal]]
figure = "bench_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_latency_cycles"
max = 13

[[goal]]
figure = "bench_latency_spread_cycles"
max = 0

[[goal]]
figure = "bench_update_busy_cycles"
max = 256

# Outline at RTL freeze: four partitions per side at 54%, channels and an aspect of 1.3
[[goal]]
figure = "die_area_um2"
max = 114400.0
