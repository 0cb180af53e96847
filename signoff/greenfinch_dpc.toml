# Sign-off of the top level: the spine and eight corrector partitions
include = "signoff/greenfinch_dpc.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/greenfinch_dpc/synth/greenfinch_dpc.v"
def = "build/flow/greenfinch_dpc/final/greenfinch_dpc.def"
gds = "build/flow/greenfinch_dpc/final/greenfinch_dpc.gds"

[[macro]]
name = "corrector"
lef = "build/flow/corrector/views/corrector.lef"
gds = "build/flow/corrector/final/corrector.gds"
lib = { slow = "build/flow/corrector/views/corrector_ss.lib", typical = "build/flow/corrector/views/corrector_tt.lib", fast = "build/flow/corrector/views/corrector_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["sim/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/greenfinch_dpc.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/greenfinch_dpc.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after synthesis"
