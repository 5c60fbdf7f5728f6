include = "signoff/iqt_1200.limits.toml"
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

# power of the workload run at the grade's period
[power]
workload = "test=workload +period_ns=0.833"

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

# goals of the project at 1.2 GHz: power of the workload run at TT, flops and clock tree, cells and cell area
# The 18 macros take their fixed 32.5 mW, and the rest of release 2.3.1's 57.03 mW scales by 943/833 with 5%
# for faster cells. Release 2.3.1's 11.50 mW of flops and tree scales the same way with 3%.
[[goal]]
figure = "power_mw"
max = 61.7

[[goal]]
figure = "clock_and_sequential_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 13.4

# The 833 ps trial synthesized 63,835 cells, and release 2.3 kept a margin of 2.1% over its count
[[goal]]
figure = "synth_cells"
max = 65200

# 52.0% over the L less the macros and taps
[[goal]]
figure = "cell_area_um2"
max = 9940.0
