include = "signoff/iqt.limits.toml"
design = "eco/design.json"

# release 2.1: the chroma request change, made as an ECO on release 2.0.1's routed database
[files]
synth = "build/chroma_eco/synth/iqt.synth.v"
def = "build/chroma_eco/final/iqt.final.def"
gds = "build/chroma_eco/final/iqt.final.gds"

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

# what the ECO keeps of release 2.0.1's signed-off layout
[frozen]
start = "build/flow/final/iqt.final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "u_retire._06134_",    # OR2x4_ASAP7_75t_SL
    "u_retire._06060_",    # AO32x2_ASAP7_75t_R
    "u_retire._07478_",    # AO32x1_ASAP7_75t_R
    "u_retire._07484_",    # AO32x1_ASAP7_75t_R
    "u_retire._06084_",    # AO21x1_ASAP7_75t_R
    "u_retire._06113_",    # AOI21x1_ASAP7_75t_R
    "u_retire._06114_",    # OA33x2_ASAP7_75t_R
    "u_retire._06117_",    # XNOR2x2_ASAP7_75t_R
    "u_retire._06089_",    # AO32x1_ASAP7_75t_R
    "u_retire._06111_",    # INVx1_ASAP7_75t_R
    "u_retire._06115_",    # AO32x1_ASAP7_75t_R
    "u_retire._06116_",    # XNOR2x2_ASAP7_75t_R
    "u_retire._06110_",    # OA21x2_ASAP7_75t_R
    "u_retire._06109_",    # NOR2x1_ASAP7_75t_R
    "u_retire._06102_",    # AO221x1_ASAP7_75t_R
    "u_retire._06100_",    # AO32x1_ASAP7_75t_R
    "u_retire._06108_",    # AO221x1_ASAP7_75t_R
    "u_retire._06101_",    # AND3x1_ASAP7_75t_R
]
reason = "the eighteen combinational cells of retire that drove only the nine nets whose function the change replaces, or only each other; the ECO removed them once they drove nothing (design specification, Release 2.1 ECO)"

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

# the ECO's own targets, from the logic difference (design specification, Release 2.1 ECO)
[[goal]]
figure = "cells_added"
max = 40

[[goal]]
figure = "cells_removed"
max = 18

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 110
