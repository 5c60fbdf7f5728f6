#!/usr/bin/env python3
"""Cell area of a layout by class, against the synthesized netlist and the area budget"""

import argparse
import collections
import glob
import os
import re
import sys

CLASSES = ["logic", "flops", "repair buffers and inverters", "hold buffers", "clock tree buffers", "scan enable tree", "clock gates",
           "spare cells"]

# Names that the layout steps give the cells they insert
REPAIR_PREFIXES = ("rebuffer", "split", "input", "output", "load_slew", "wire", "max_length", "max_cap", "fanout")
TREE_PREFIXES = ("clkbuf", "clkload", "sram_lead")
SCAN_ENABLE_PREFIX = "scan_enable"
HOLD_PREFIX = "hold"


def fail(message):
    print(f"cell_classes: FAIL: {message}")
    sys.exit(1)


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        name = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[name] = float(words[1]) * float(words[3].rstrip(";"))
                    name = None
    if not sizes:
        fail(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path):
    cells = {}
    die = None
    notch = 0.0
    units = None
    in_components = False
    in_blockages = False
    in_nets = False
    nets = []
    net_text = ""
    with open(path) as text:
        for line in text:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("DIEAREA"):
                numbers = [float(number) for number in re.findall(r"-?\d+", line)]
                die = (numbers[2] - numbers[0]) * (numbers[3] - numbers[1])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                in_components = False
            elif line.startswith("BLOCKAGES"):
                in_blockages = True
            elif line.startswith("END BLOCKAGES"):
                in_blockages = False
            elif line.startswith("NETS") or line.startswith("SPECIALNETS"):
                in_nets = line.startswith("NETS")
            elif line.startswith("END NETS"):
                in_nets = False
            elif in_nets:
                net_text += " " + line.strip()
                if line.rstrip().endswith(";"):
                    nets.append(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", net_text.split("+")[0]))
                    net_text = ""
            elif in_components and line.lstrip().startswith("- "):
                words = line.split()
                cells[words[1].replace("\\", "")] = words[2]
            elif in_blockages and "PLACEMENT RECT" in line:
                numbers = [float(number) for number in re.findall(r"-?\d+", line.split("RECT")[1])]
                notch = max(notch, (numbers[2] - numbers[0]) * (numbers[3] - numbers[1]))
    if units is None or die is None or not cells:
        fail(f"{path} has no units, die area or components")
    nets = [[(instance.replace("\\", ""), pin) for instance, pin in net] for net in nets]
    return cells, (die - notch) / units / units, nets


def logic_ends(start, placed, outputs, passes, depth=4):
    """Endpoints that a logic cell reaches within a few cells, each named as reached through logic"""
    ends = set()
    level = [start]
    seen = {start}
    for _ in range(depth):
        following = []
        for instance in level:
            for loads in outputs.get(instance, []):
                for other, pin in loads:
                    master = placed.get(other, "")
                    if other == "PIN":
                        ends.add("output port through logic")
                    elif master.startswith("fake"):
                        ends.add("SRAM input through logic")
                    elif master.startswith(("SDF", "DFF")):
                        ends.add("scan input through logic" if pin == "SI" else "flop data through logic")
                    elif master.startswith("ICG"):
                        ends.add("clock gate through logic")
                    elif other not in seen:
                        seen.add(other)
                        following.append(other)
        level = following
    return ends or {"logic"}


def hold_endpoints(placed, nets):
    """Count the hold buffers by the endpoint at the end of their chain, and by a port at its start"""
    # Buffers and inverters of hold and repair pass a signal on
    def passes(instance):
        return instance.startswith((HOLD_PREFIX, SCAN_ENABLE_PREFIX) + REPAIR_PREFIXES) and placed.get(instance, "").startswith(("BUF", "INV", "HB"))

    sinks = {}
    sources = {}
    outputs = collections.defaultdict(list)
    for net in nets:
        for instance, pin in net:
            if instance != "PIN" and pin in ("Y", "CON", "SN"):
                outputs[instance].append([(other, other_pin) for other, other_pin in net if other != instance])
    for net in nets:
        drivers = [(instance, pin) for instance, pin in net
                   if instance == "PIN" or pin in ("Y", "QN", "Q") or pin.startswith("rd_out")]
        for instance, pin in net:
            if passes(instance) and pin == "Y":
                sinks[instance] = [(other, other_pin) for other, other_pin in net if (other, other_pin) != (instance, pin)]
            if passes(instance) and pin == "A":
                sources[instance] = drivers
    counts = collections.Counter()
    for buffer in [name for name in placed if name.startswith(HOLD_PREFIX)]:
        seen = set()
        ends = set()
        todo = [buffer]
        while todo:
            current = todo.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in sinks.get(current, []):
                master = placed.get(instance, "")
                if passes(instance):
                    todo.append(instance)
                elif instance == "PIN":
                    ends.add("output port")
                elif master.startswith("fake"):
                    ends.add("SRAM input")
                elif master.startswith(("SDF", "DFF")):
                    ends.add("scan input" if pin == "SI" else "flop data")
                else:
                    ends.update(logic_ends(instance, placed, outputs, passes))
        current = buffer
        visited = {buffer}
        while any(passes(instance) for instance, pin in sources.get(current, [])):
            current = next(instance for instance, pin in sources[current] if passes(instance))
            if current in visited:
                break
            visited.add(current)
        from_port = any(instance == "PIN" for instance, pin in sources.get(current, []))
        end = " and ".join(sorted(ends)) if ends else "none"
        counts[end + (" from an input port" if from_port else "")] += 1
    return counts


def read_netlist(path):
    cells = {}
    pattern = re.compile(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+(\\?\S+)\s*\(", re.M)
    with open(path) as text:
        for match in pattern.finditer(text.read()):
            cells[match.group(2).replace("\\", "")] = match.group(1)
    if not cells:
        fail(f"no cells in {path}")
    return cells


def kind(name, master):
    if master.startswith("fake"):
        return "macro"
    if master.startswith("TAPCELL"):
        return "tap"
    if master.startswith(("FILLER", "DECAP")):
        return "fill"
    if name.startswith("spare_"):
        return "spare cells"
    if master.startswith("ICG"):
        return "clock gates"
    if master.startswith(("SDF", "DFF")):
        return "flops"
    if name.startswith(HOLD_PREFIX):
        return "hold buffers"
    if name.startswith(TREE_PREFIXES):
        return "clock tree buffers"
    if name.startswith(SCAN_ENABLE_PREFIX):
        return "scan enable tree"
    if name.startswith(REPAIR_PREFIXES):
        return "repair buffers and inverters"
    return "logic"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                         "platforms/asap7/lef"))
    parser.add_argument("--budget", type=float, default=52.0, help="utilization over the L, percent")
    args = parser.parse_args()

    sizes = read_sizes(args.lef_dir)
    placed, l_area, nets = read_def(args.def_file)
    synthesized = read_netlist(args.synth)
    missing = sorted({master for master in list(placed.values()) + list(synthesized.values()) if master not in sizes})
    if missing:
        fail(f"no size for {', '.join(missing[:5])}")

    # Sum each class, and split the logic into synthesized cells, their upsizing and new cells
    count = collections.Counter()
    area = collections.Counter()
    upsized = 0.0
    new_logic = 0.0
    kept_logic = 0.0
    for name, master in placed.items():
        cell_kind = kind(name, master)
        count[cell_kind] += 1
        area[cell_kind] += sizes[master]
        if cell_kind == "logic":
            if name in synthesized:
                kept_logic += sizes[synthesized[name]]
                upsized += sizes[master] - sizes[synthesized[name]]
            else:
                new_logic += sizes[master]
    synth_area = collections.Counter()
    for name, master in synthesized.items():
        synth_area[kind(name, master)] += sizes[master]
    removed_logic = synth_area["logic"] - kept_logic

    cells = sum(area[cell_kind] for cell_kind in CLASSES)
    allowed = args.budget / 100.0 * l_area - area["macro"] - area["tap"]
    utilization = 100.0 * (cells + area["macro"] + area["tap"]) / l_area
    print(f"cell_classes: {os.path.relpath(args.def_file)} against {os.path.relpath(args.synth)}")
    print(f"{'class':32s} {'cells':>7s} {'um2':>9s} {'share':>7s} {'synth um2':>10s}")
    for cell_kind in CLASSES:
        print(f"{cell_kind:32s} {count[cell_kind]:7d} {area[cell_kind]:9.1f} {100.0 * area[cell_kind] / cells:6.1f}% "
              f"{synth_area[cell_kind]:10.1f}")
    print(f"{'cells':32s} {sum(count[k] for k in CLASSES):7d} {cells:9.1f}")
    print(f"logic: {kept_logic:.1f} um2 synthesized and kept, {upsized:+.1f} um2 by resizing, "
          f"{new_logic:.1f} um2 new from repair, {removed_logic:.1f} um2 of synthesized logic removed")
    print(f"taps {area['tap']:.1f} um2, macros {area['macro']:.1f} um2, L {l_area:.1f} um2")
    print(f"utilization over the L {utilization:.2f}%, cells allowed at {args.budget:.1f}% {allowed:.1f} um2, "
          f"{cells - allowed:+.1f} um2 against it")
    print("hold buffers by the endpoint they serve:")
    for end, number in hold_endpoints(placed, nets).most_common():
        print(f"  {number:6d}  {end}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
