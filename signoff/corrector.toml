# Sign-off of one corrector partition
include = "signoff/corrector.limits.toml"
design = "designs/corrector.json"
patience = 3

[files]
synth = "build/flow/corrector/synth/corrector.v"
def = "build/flow/corrector/final/corrector.def"
gds = "build/flow/corrector/final/corrector.gds"

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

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
