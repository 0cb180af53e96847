# Sign-off of one corrector partition, release 2.1: the metal-only ECO on
# release 2.0's routed partition, with the patched sources (the patches in
# eco/ applied to a copy)
include = "signoff/corrector.limits.toml"
design = "build/eco_2_1/corrector_metal.json"
patience = 3

[files]
synth = "build/eco_2_1/synth/corrector.v"
def = "build/flow/corrector_metal/final/corrector.def"
gds = "build/flow/corrector_metal/final/corrector.gds"

# Only metal changes: every cell of release 2.0, fill included, stays where
# it was with its size, and the clock tree keeps its cells and sinks. The
# command holds every layer named here unchanged, so the list names the
# layers that the ECO leaves alone. The changed nets' guides keep to M2 to
# M4, but the detailed router, which keeps the partition's own range up to
# M6 (a lower top layer routes anew every net with wire above it), takes
# some of them up to M6: M1 to M6 with V1 to V5 change.
[frozen]
start = "build/flow/corrector_compact/final/corrector.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V0", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "release 2.1 is a metal-only change on release 2.0's base layers, in M1 to M6"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The fix joins 13 spares with 13 new nets, adds a load to each of the 16
# nets that it reads (sum bits 0 to 13, pass and running; sum bit 0 and pass
# also leave the old bit-0 gate, whose two inputs change): 29 nets. Their
# used inputs leave the tie nets of the 5 clusters that hold them: 34 nets
# whose pins change. The goal leaves 20 for neighbours that the router may
# move (runs/release_2_1.rst).
[[goal]]
figure = "nets_rerouted"
max = 54

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

# The partition is tested in the top's bench, which also holds the engine's
# register files.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/corrector.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corrector.shift.sdc"]

# Port budgets: every port is registered on both sides, and the partition
# keeps 30% of the period on each side, so the spine gets the other 70%.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.622]
output_ns = [0.0, 0.622]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"

[[allow]]
what = "unread_input"
names = ["reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]", "reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "the partition's registers are at most 16 bits wide, and the register bus carries the AHB's 32"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the partition has no reset synchronizer to bypass; the port keeps its pin set equal to the spine's"
