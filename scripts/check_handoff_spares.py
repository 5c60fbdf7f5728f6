#!/usr/bin/env python3
"""Read the hand-off spare-cell list back against the final DEF and the hand-off netlist."""

import argparse
import csv
import re
import sys

# DEF orientations by the database's names, which the list uses
ORIENTATIONS = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX", "W": "R90", "E": "R270", "FW": "MX90", "FE": "MY90"}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--list", required=True, help="spare-cell list of the hand-off views")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="hand-off netlist")
    parser.add_argument("--used", help="the ECO's list of used spare pins, whose spares the list must mark")
    options = parser.parse_args()
    failures = []

    # Read the spare cells of the DEF with their places
    print("check_handoff_spares: reading %s" % options.def_file)
    text = open(options.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("END COMPONENTS", start)]
    placed = {}
    for match in re.finditer(r"- (spare_\S+) (\S+)\s+\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", components):
        name, cell, x, y, orientation = match.groups()
        placed[name] = (cell, int(x) / units, int(y) / units, ORIENTATIONS[orientation])
    if not placed:
        failures.append("no spare cell in the DEF")

    # Read the cells of the hand-off netlist
    print("check_handoff_spares: reading %s" % options.netlist)
    instances = {}
    for match in re.finditer(r"^\s*(\w+)\s+(spare_\w+)\s*\(", open(options.netlist).read(), re.M):
        instances[match.group(2)] = match.group(1)

    # Compare each row of the list
    rows = list(csv.DictReader(open(options.list)))
    columns = {"instance", "cell", "type", "kind", "x_um", "y_um", "orientation"}
    if options.used:
        columns.add("used")
    if not rows or set(rows[0].keys()) != columns:
        sys.exit("check_handoff_spares: FAIL, %s has no rows with the columns %s" % (options.list, sorted(columns)))
    listed = set()
    for row in rows:
        name = row["instance"]
        listed.add(name)
        if name not in placed:
            failures.append("%s is not in the DEF" % name)
            continue
        cell, x, y, orientation = placed[name]
        if (cell, orientation) != (row["cell"], row["orientation"]) or abs(x - float(row["x_um"])) > 0.0005 \
                or abs(y - float(row["y_um"])) > 0.0005:
            failures.append("%s is %s at (%.3f, %.3f) %s in the DEF, listed as %s at (%s, %s) %s"
                            % (name, cell, x, y, orientation, row["cell"], row["x_um"], row["y_um"], row["orientation"]))
        if instances.get(name) != row["cell"]:
            failures.append("%s is %s in the hand-off netlist, listed as %s" % (name, instances.get(name), row["cell"]))
    for name in sorted(set(placed) - listed):
        failures.append("%s is in the DEF but not in the list" % name)

    # Compare the marks of used spares with the ECO's list
    if options.used:
        used = {row["instance"] for row in csv.DictReader(open(options.used))}
        if not used:
            failures.append("%s lists no used spare" % options.used)
        marked = {row["instance"] for row in rows if row["used"] == "yes"}
        for name in sorted(used - marked):
            failures.append("%s is used by the ECO but not marked" % name)
        for name in sorted(marked - used):
            failures.append("%s is marked used but the ECO did not use it" % name)
        print("check_handoff_spares: %d spares marked used, %d in the ECO's list" % (len(marked), len(used)))

    kinds = {}
    for row in rows:
        kinds[row["kind"]] = kinds.get(row["kind"], 0) + 1
    print("check_handoff_spares: %d spares listed, %s" % (len(rows), ", ".join("%d %s" % (n, k) for k, n in sorted(kinds.items()))))
    for failure in failures[:20]:
        print("FAIL %s" % failure)
    if failures:
        print("check_handoff_spares: FAIL, %d differences" % len(failures))
        return 1
    print("ok   spare-cell list            every listed spare stands in the DEF and the netlist as listed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
