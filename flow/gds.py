"""GDS of the routed design."""

import os
import re
import sys

import klayout.db as db

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
def_path, gds_path = sys.argv[1], sys.argv[2]

# Cells whose layout the kit leaves out; they stay empty in the GDS
empty_cells = re.compile(r"fake.*")

# Read the technology's layer map and the LEF views that the DEF names
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")
] + [os.path.join(platform, "lef", f"{macro}.lef") for macro in ("fakeram_256x64", "fakeregfile_128x64", "fakeram7_64x28")]
config.read_lef_with_def = False
options.lefdef_config = config

# Read the routed DEF, with each cell first drawn from its LEF
print(f"gds: reading {def_path}")
layout = db.Layout()
layout.read(def_path, options)
top = layout.top_cell()
print(f"gds: top cell {top.name}, {layout.cells()} cells")

# Read the cells' layouts
libraries = []
for path in [os.path.join(platform, "gds", f"asap7sc7p5t_28_{vt}_220121a.gds") for vt in ("L", "R", "SL")]:
    library = db.Layout()
    library.read(path)
    libraries.append(library)
    print(f"gds: read {path}")

# Replace each cell's LEF view by its layout
replaced, emptied, missing = 0, [], []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index() or not cell.is_leaf():
        continue
    source = next((library.cell(cell.name) for library in libraries if library.has_cell(cell.name)), None)
    if source is not None:
        cell.clear()
        cell.copy_tree(source)
        replaced += 1
    elif empty_cells.fullmatch(cell.name):
        cell.clear()
        emptied.append(cell.name)
    elif "_ASAP7_75t_" in cell.name:
        missing.append(cell.name)
print(f"gds: {replaced} cells drawn from their layouts, left empty: {', '.join(sorted(emptied)) or 'none'}")
if missing:
    sys.exit(f"gds: no layout for {', '.join(sorted(missing))}")

# Write the GDS without timestamps, so that the same layout gives the same file
save_options = db.SaveLayoutOptions()
save_options.format = "GDS2"
save_options.gds2_write_timestamps = False
layout.write(gds_path, save_options)
print(f"gds: wrote {gds_path}")
