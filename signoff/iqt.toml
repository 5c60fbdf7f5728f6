include = "signoff/iqt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/iqt.synth.v"
def = "build/flow/final/iqt.final.def"
gds = "build/flow/final/iqt.final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/iqt_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/iqt_shift.sdc"]

# macros with own simulation models
[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for a scan flop and stitches eight chains after placement; the RTL ties scan_out low"

# release 1.1 goals of the project: power of the workload run at TT, flops and clock tree, and cells
[[goal]]
figure = "power_mw"
max = 68.0

[[goal]]
figure = "clock_and_sequential_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 17.0

[[goal]]
figure = "synth_cells"
max = 63500
