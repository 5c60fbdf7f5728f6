#!/usr/bin/env python3
"""Changed masks between two GDS files"""

import argparse
import csv
import os
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db


def fail(message):
    print(f"compare_masks: FAIL: {message}")
    sys.exit(1)


# Name GDS layers by the platform's layer map, then by its layer properties
def read_layer_names(platform):
    names = {}
    technology = os.path.join(platform, "KLayout", "asap7.lyt")
    properties = os.path.join(platform, "KLayout", "asap7.lyp")
    for path in (technology, properties):
        if not os.path.exists(path):
            fail(f"no layer map {path}")
    for match in re.finditer(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", open(technology).read()):
        names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = re.match(r"(\d+)/(\d+)@", entry.findtext("source") or "")
        name = re.match(r"\s*\d+\s*/\s*\d+\s+(.+)", entry.findtext("name") or "")
        if source and name:
            names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).strip())
    if not names:
        fail(f"no layer names in {technology}")
    return names


def read_layout(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}: no such file")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        fail(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        fail(f"{path} has {len(tops)} top cells, not one")
    print(f"compare_masks: read {path}, top cell {tops[0].name}, {layout.cells()} cells, {layout.layers()} layers")
    return layout, tops[0]


# Collect the area of each tile's result, or the shapes themselves
class Receiver(db.TileOutputReceiver):
    def __init__(self):
        self.area = 0
        self.region = db.Region()

    def put(self, ix, iy, tile, value, dbu, clip):
        if isinstance(value, db.Region):
            self.region.insert(value)
        else:
            self.area += value


# XOR one layer of both files, flattened and merged, tile by tile
def compare_layer(before, before_top, before_layer, after, after_top, after_layer, tile_um, threads):
    processor = db.TilingProcessor()
    processor.dbu = before.dbu
    processor.frame = before_top.dbbox() + after_top.dbbox()
    processor.tile_size(tile_um, tile_um)
    processor.threads = threads
    processor.input("a", before_top.begin_shapes_rec(before_layer))
    processor.input("b", after_top.begin_shapes_rec(after_layer))
    receivers = {name: Receiver() for name in ("difference", "added", "removed", "area_a", "area_b")}
    for name, receiver in receivers.items():
        processor.output(name, receiver)
    processor.queue("var t = _tile; var ma = (a & t).merged; var mb = (b & t).merged;"
                    "_output(difference, ma ^ mb, false); _output(added, mb - ma, false); _output(removed, ma - mb, false);"
                    "_output(area_a, ma.area); _output(area_b, mb.area)")
    processor.execute("compare_masks")
    difference = receivers["difference"].region.merged()
    return difference, receivers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the later release")
    parser.add_argument("--out", required=True, help="list of the changed layers (CSV)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7"))
    parser.add_argument("--allow", nargs="*", default=None,
                        help="layer names that may change; a change on any other layer fails")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--tile", type=float, default=20.0, help="tile size, um")
    options = parser.parse_args()

    names = read_layer_names(options.platform)
    before, before_top = read_layout(options.before)
    after, after_top = read_layout(options.after)
    if before_top.name != after_top.name:
        fail(f"top cells differ: {before_top.name} and {after_top.name}")
    if abs(before.dbu - after.dbu) > 1e-12:
        fail(f"database units differ: {before.dbu} and {after.dbu}")

    # Pair the layers of both files by GDS layer and datatype
    layers = {}
    for layout, side in ((before, 0), (after, 1)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            layers.setdefault((info.layer, info.datatype), [None, None])[side] = index
    if not layers:
        fail("neither file has a layer")

    # Give each file an empty layer for those only the other has
    for (number, datatype), indexes in layers.items():
        for side, layout in enumerate((before, after)):
            if indexes[side] is None:
                indexes[side] = layout.layer(number, datatype)

    # XOR the merged, flattened shapes of each layer
    rows = []
    unit = before.dbu * before.dbu
    for (number, datatype), (before_layer, after_layer) in sorted(layers.items()):
        name = names.get((number, datatype), "")
        difference, results = compare_layer(before, before_top, before_layer, after, after_top, after_layer,
                                            options.tile, options.threads)
        changed = difference.area() * unit
        label = f"{number}/{datatype}" + (f" {name}" if name else "")
        print(f"compare_masks: {label:<24} {results['area_a'].area * unit:>12.3f} -> {results['area_b'].area * unit:>12.3f} um2,"
              f" changed {changed:.4f} um2")
        if difference.is_empty():
            continue
        rows.append({
            "layer": number,
            "datatype": datatype,
            "name": name,
            "area_before_um2": f"{results['area_a'].area * unit:.4f}",
            "area_after_um2": f"{results['area_b'].area * unit:.4f}",
            "changed_area_um2": f"{changed:.4f}",
            "changed_polygons": difference.count(),
            "added_um2": f"{results['added'].region.merged().area() * unit:.4f}",
            "removed_um2": f"{results['removed'].region.merged().area() * unit:.4f}",
        })

    # Write the changed layers
    os.makedirs(os.path.dirname(os.path.abspath(options.out)), exist_ok=True)
    columns = ["layer", "datatype", "name", "area_before_um2", "area_after_um2", "changed_area_um2",
               "changed_polygons", "added_um2", "removed_um2"]
    with open(options.out, "w", newline="") as output:
        writer = csv.DictWriter(output, fieldnames=columns)
        writer.writeheader()
        writer.writerows(rows)
    changed_names = [row["name"] or f"{row['layer']}/{row['datatype']}" for row in rows]
    print(f"compare_masks: {len(rows)} of {len(layers)} layers changed: {', '.join(changed_names) or 'none'}")
    print(f"compare_masks: wrote {options.out}")

    # Hold the changes to the layers that may change
    if options.allow is not None:
        outside = [label for label in changed_names if label not in options.allow]
        if outside:
            fail(f"layers changed that must stay: {', '.join(outside)}")
        print(f"compare_masks: PASS, every changed layer is among {' '.join(options.allow)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
