include = "signoff/iqt.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/iqt.synth.v"
def = "build/flow/final/iqt.final.def"
gds = "build/flow/final/iqt.final.gds"

# modes
# The functional constraints take the 1.2 GHz grade's 833 ps unless iqt_period is set, so this
# grade sets its 943 ps here.
[[mode]]
name = "func"
sdc = ["constraints/iqt_func.sdc"]
vars = { iqt_period = "943" }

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

# spare cells
[[inserted]]
hold = { "spare_clock_gate_*/ENA" = 1 }
ports = []
stage = "layout"
reason = "the flow adds islands of spare cells after placement, which the RTL lacks; the spare clock gates' enables are tied low until a metal-only ECO moves them, and they are compared open, as the constraints time them, so that their flops are clocked and take their tied data input, and the chains past them compare"

# goals of the project: power of the workload run at TT, flops and clock tree, cells and cell area
# Release 2.2 holds release 2.1's power (59.37 and 11.84 mW), below release 1.1's goals of 68.0 and 17.0 mW.
[[goal]]
figure = "power_mw"
max = 59.37

[[goal]]
figure = "clock_and_sequential_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 11.84

# The one layout of both grades is synthesized at 833 ps, against the 1.2 GHz grade's goal: the trial's
# 63,835 cells with release 2.3's margin of 2.1%
[[goal]]
figure = "synth_cells"
max = 65200

# Release 2.2's 52.0% over the L less the macros and taps
[[goal]]
figure = "cell_area_um2"
max = 9940.0
