# Sign-off of one corrector partition, release 3.1: the 1.25 GHz grade with its
# power brought down, built again from the patched sources
include = "signoff/corrector.limits.toml"
design = "build/low_power/corrector_lp.json"
patience = 3

[files]
synth = "build/flow/corrector_lp/synth/corrector.v"
def = "build/flow/corrector_lp/final/corrector.def"
gds = "build/flow/corrector_lp/final/corrector.gds"

# The speed grade's clock (the limits file gives release 2.1's period)
[[goal]]
figure = "period_clk_ns"
max = 0.800

# Release 2.1's power at 888.8 ps, which the supply and thermal design is
# sized for, with release 3.0's workload and power settings
[[goal]]
figure = "power_mw"
max = 26.50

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
sdc = ["constraints/corrector_speed.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corrector.shift.sdc"]

# Port budgets: every port is registered on both sides, and the partition
# keeps 30% of the 800 ps period on each side, so the spine gets the other
# 70%.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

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
