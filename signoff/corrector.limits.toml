# corrector: the specification's limits for one corrector partition
kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeram_256x64 = 3.0

# Clock, functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.008, 0.027]

# Clock, scan shift at 100 MHz
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# Outline at RTL freeze: the partition's die at 54% utilization after routing
[[goal]]
figure = "die_area_um2"
max = 9000.0
