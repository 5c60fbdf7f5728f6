include = "signoff/iqt.limits.toml"
design = "build/mono_eco/design.json"

# release 2.3.1: 4:0:0 pictures, made as a metal-only ECO on release 2.3's routed database
[files]
synth = "build/mono_eco/synth/iqt.synth.v"
def = "build/mono_eco/final/iqt.final.def"
gds = "build/mono_eco/final/iqt.final.gds"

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

# spare cells
[[inserted]]
hold = { "spare_clock_gate_*/ENA" = 1 }
ports = []
stage = "layout"
reason = "the flow adds islands of spare cells after placement, which the RTL lacks; the spare clock gates' enables are tied low, or tied high where release 2.3.1 uses a gate's flops, and they are compared open, as the constraints time them, so that their flops are clocked and take their tied data input, and the chains past them compare"

# what the ECO keeps of release 2.3's signed-off layout
[frozen]
start = "build/flow/final/iqt.final.def"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["M8", "M9", "V7", "V8"]
reason = "a metal-only ECO on the spare cells of release 2.3: every cell, fill cell and place stays, so the base layers are not remade; the power straps on M8 and M9 and their vias V7 and V8 stay; only signal wiring on M2 to M7 with the vias V1 to V6 changes, and M1 only by the pads of new V1 vias (design specification, Release 2.3.1)"

# goals of release 2.3: power of the workload run at TT, flops and clock tree, cells and cell area
# Release 2.2 holds release 2.1's power (59.37 and 11.84 mW), below release 1.1's goals of 68.0 and 17.0 mW.
[[goal]]
figure = "power_mw"
max = 59.37

[[goal]]
figure = "clock_and_sequential_power_mw"
value = "clock_power_mw + sequential_power_mw"
max = 11.84

[[goal]]
figure = "synth_cells"
max = 63500

# Release 2.2's 52.0% over the L less the macros and taps
[[goal]]
figure = "cell_area_um2"
max = 9940.0

# the ECO's own targets: a metal-only change adds, removes, resizes and moves no cell (design specification, Release 2.3.1)
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0
