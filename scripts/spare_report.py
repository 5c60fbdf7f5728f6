#!/usr/bin/env python3
"""Spare cell report: counts, area and distances from logic cells to the nearest spare of each type."""

import argparse
import re
import sys

import numpy


def read_setting(settings, name):
    match = re.search(r"^set %s (.+)$" % name, settings, re.M)
    if not match:
        sys.exit("spare_report: FAIL: no setting %s in the flow settings" % name)
    value = match.group(1).strip()
    if value.startswith("{"):
        return value.strip("{}").split()
    return float(value)


def nearest(points, spares):
    """Distance from each point to its nearest spare, in chunks to bound memory."""
    distances = numpy.empty(len(points))
    for start in range(0, len(points), 4096):
        chunk = points[start:start + 4096]
        delta = chunk[:, None, :] - spares[None, :, :]
        distances[start:start + 4096] = numpy.sqrt((delta ** 2).sum(axis=2)).min(axis=1)
    return distances


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("cells", help="cell list that scripts/spare_cells.tcl wrote")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    settings = open(options.settings).read()
    gate_types = [name.lower() for name in read_setting(settings, "spare_gate_types")]
    limits = {"block": read_setting(settings, "spare_grid_distance"),
              "retire": read_setting(settings, "spare_control_distance"),
              "port": read_setting(settings, "spare_control_distance")}

    # Read the spares, the logic cells by set, and the failures of the layout check
    print("spare_report: reading %s" % options.cells)
    failures = []
    spares = []
    used = []
    new_spares = []
    logic = {"block": [], "retire": [], "port": []}
    expected = None
    for line in open(options.cells):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "fail":
            failures.append(fields[1])
        elif fields[0] == "spare":
            spares.append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]), float(fields[6])))
            if fields[7] == "used":
                used.append(fields[3])
        elif fields[0] == "new":
            new_spares.append((fields[1], fields[2], float(fields[3])))
        elif fields[0] == "logic":
            for name in fields[1].split(","):
                logic[name].append((float(fields[3]), float(fields[4])))
        elif fields[0] == "expected":
            expected = int(fields[1])
        else:
            sys.exit("spare_report: FAIL: unread line: %s" % line.strip())
    if expected is None:
        sys.exit("spare_report: FAIL: the cell list has no count of expected spares")
    if not spares:
        failures.append("no spare cell in the layout")
    for name, places in logic.items():
        if not places:
            failures.append("no logic cell in the set %s" % name)

    lines = ["Spare cells", ""]

    # Count by type and kind
    counts = {}
    for spare_type, kind, name, area, _x, _y in spares:
        count, total, in_use = counts.get((spare_type, kind), (0, 0.0, 0))
        counts[(spare_type, kind)] = (count + 1, total + area, in_use + (name in used))
    if used:
        lines.append("%-10s %-14s %6s %6s %10s" % ("type", "kind", "cells", "used", "area_um2"))
        for (spare_type, kind), (count, area, in_use) in sorted(counts.items()):
            lines.append("%-10s %-14s %6d %6d %10.2f" % (spare_type, kind, count, in_use, area))
    else:
        lines.append("%-10s %-14s %6s %10s" % ("type", "kind", "cells", "area_um2"))
        for (spare_type, kind), (count, area, _used) in sorted(counts.items()):
            lines.append("%-10s %-14s %6d %10.2f" % (spare_type, kind, count, area))
    total_area = sum(area for _count, area, _used in counts.values())
    if used:
        lines.append("%-10s %-14s %6d %6d %10.2f" % ("all", "", len(spares), len(used), total_area))
        lines.append("%d of %d expected spare cells found, %d used" % (len(spares), expected, len(used)))
        lines.append("Distances below are to the free spares, the %d used ones left out" % len(used))
    else:
        lines.append("%-10s %-14s %6d %10.2f" % ("all", "", len(spares), total_area))
        lines.append("%d of %d expected spare cells found" % (len(spares), expected))
    if new_spares:
        lines.append("%d new spares left in place with tied inputs (%s), %.2f um2" % (
            len(new_spares), ", ".join(sorted(set(spare_type for spare_type, _name, _area in new_spares))),
            sum(area for _type, _name, area in new_spares)))
    lines.append("")

    # Distances from each logic cell to the nearest spare of each gate type
    lines.append("Distance from a cell's centre to the nearest spare of each type, um")
    lines.append("%-8s %7s %-8s %8s %8s %8s" % ("set", "cells", "type", "worst", "p95", "limit"))
    for name in ("block", "retire", "port"):
        places = numpy.array(logic[name]) if logic[name] else numpy.zeros((0, 2))
        worst_of_types = numpy.zeros(len(places))
        measured = True
        for gate_type in gate_types:
            of_type = numpy.array([(x, y) for t, _k, n, _a, x, y in spares if t == gate_type and n not in used])
            if not len(of_type):
                if name == "block":
                    failures.append("no spare %s" % gate_type)
                lines.append("%-8s %7d %-8s %8s %8s %8.1f" % (name, len(places), gate_type, "-", "-", limits[name]))
                measured = False
                continue
            if not len(places):
                continue
            distances = nearest(places, of_type)
            worst_of_types = numpy.maximum(worst_of_types, distances)
            lines.append("%-8s %7d %-8s %8.2f %8.2f %8.1f" % (name, len(places), gate_type, distances.max(),
                                                          numpy.percentile(distances, 95), limits[name]))
        if len(places) and measured:
            worst = worst_of_types.max()
            lines.append("%-8s %7d %-8s %8.2f %8.2f %8.1f" % (name, len(places), "any", worst,
                                                          numpy.percentile(worst_of_types, 95), limits[name]))
            if worst > limits[name]:
                far = int((worst_of_types > limits[name]).sum())
                failures.append("%d %s cells lie farther than %.1f um from a spare of some type (worst %.2f um)"
                                % (far, name, limits[name], worst))
    lines.append("")

    if len(spares) != expected:
        failures.append("%d spare cells found, %d expected" % (len(spares), expected))
    for failure in failures:
        lines.append("FAIL: %s" % failure)
    lines.append("spare cells: %s" % ("FAIL" if failures else "PASS"))
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    shown = [line for line in lines if not line.startswith("FAIL: ")]
    print("\n".join(shown[:-1]))
    for failure in failures[:20]:
        print("FAIL: %s" % failure)
    if len(failures) > 20:
        print("... %d failures in all, listed in %s" % (len(failures), options.report))
    print(shown[-1])
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
