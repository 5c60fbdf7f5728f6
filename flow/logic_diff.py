#!/usr/bin/env python3
# Logic difference for a functional ECO

import argparse
import fnmatch
import glob
import gzip
import hashlib
import json
import re
import sys
import time

WIDTH = 4096
MASK = (1 << WIDTH) - 1

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)


def log(text):
    print(f"logic_diff: {text}", flush=True)


def fail(text):
    print(f"logic_diff: FAIL: {text}", flush=True)
    sys.exit(1)


# Liberty: pin directions, output functions and the kind of each cell

def liberty_expression(text):
    text = re.sub(r"([A-Za-z_][A-Za-z0-9_]*)\s*'", r"!\1", text)
    code = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    code = re.sub(r"\b1\b", "MASK", code)
    code = re.sub(r"\b0\b", "0", code)
    names = sorted(set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", code)) - {"MASK"})
    return compile(f"({code}) & MASK", "<liberty>", "eval"), names


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            depth = 0
            cell_depth = 0
            for line in handle:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match:
                    cell = {"inputs": [], "outputs": {}, "kind": "comb", "buses": {}}
                    cells[match.group(1)] = cell
                    cell_depth = depth
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\")]+)\"?\s*\)", stripped)
                if match and cell is not None and pin is None:
                    pin = {"name": match.group(2), "direction": None, "function": None, "bus": match.group(1) == "bus"}
                    pin_depth = depth
                if cell is not None and re.match(r"(ff|latch|statetable)\s*\(", stripped) and cell["kind"] == "comb":
                    cell["kind"] = "seq"
                if cell is not None and "clock_gating_integrated_cell" in stripped:
                    cell["kind"] = "gate"
                if pin is not None:
                    match = re.match(r"direction\s*:\s*\"?(\w+)", stripped)
                    if match:
                        pin["direction"] = match.group(1)
                    match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                    if match:
                        pin["function"] = match.group(1)
                depth += stripped.count("{") - stripped.count("}")
                if pin is not None and depth <= pin_depth:
                    if pin["direction"] == "output":
                        cell["outputs"][pin["name"]] = pin["function"]
                    elif pin["direction"] == "input":
                        cell["inputs"].append(pin["name"])
                    pin = None
                if cell is not None and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        if cell["kind"] == "comb" and all(function for function in cell["outputs"].values()):
            cell["code"] = {name: liberty_expression(function) for name, function in cell["outputs"].items()}
        elif cell["kind"] == "comb":
            cell["kind"] = "box"
    return cells


# Verilog: one flat module of cell instances

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.cells = {}
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            tokens = [token for token in TOKEN.findall(handle.read()) if not token.startswith(("/*", "//"))]
        self.tokens = tokens
        self.position = 0
        while self.position < len(tokens):
            token = tokens[self.position]
            if token == "module":
                while tokens[self.position] != ";":
                    self.position += 1
                self.position += 1
            elif token in ("input", "output", "wire"):
                self.declaration(token)
            elif token == "endmodule":
                self.position += 1
            elif token == "assign":
                fail(f"{path}: assign statements are not read")
            else:
                self.instance()
        del self.tokens

    def take(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def declaration(self, kind):
        self.take()
        width = None
        if self.tokens[self.position] == "[":
            self.take()
            high = int(self.take())
            self.take()
            low = int(self.take())
            self.take()
            width = (high, low)
        names = []
        while True:
            names.append(self.name(self.take()))
            if self.take() == ";":
                break
        if kind == "wire":
            return
        for name in names:
            bits = [name] if width is None else [f"{name}[{bit}]" for bit in range(width[0], width[1] - 1, -1)]
            (self.inputs if kind == "input" else self.outputs).extend(bits)

    @staticmethod
    def name(token):
        return token[1:] if token.startswith("\\") else token

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                token = self.take()
                if token == "}":
                    return bits
        if token == ")":
            self.position -= 1
            return []
        match = re.match(r"(\d+)'([bBhH])([0-9a-fA-F_]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), 2 if match.group(2) in "bB" else 16)
            return [f"1'b{(value >> bit) & 1}" for bit in range(width - 1, -1, -1)]
        net = self.name(token)
        if self.position < len(self.tokens) and self.tokens[self.position] == "[":
            self.take()
            index = self.take()
            self.take()
            net = f"{net}[{index}]"
        return [net]

    def instance(self):
        kind = self.take()
        name = self.name(self.take())
        if self.take() != "(":
            fail(f"{self.path}: cannot read instance {name}")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                fail(f"{self.path}: cannot read a pin of {name}")
            pin = self.take()
            self.take()
            pins[pin] = self.expression()
            self.take()
        self.take()
        self.cells[name] = (kind, pins)


# Simulation with one random vector a free signal, the same for equal names in both netlists

# Bits that a justified condition fixes in the vectors, as {key: (care, bits)}
FIXED_BITS = {}


def random_vector(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}:{counter}".encode(), digest_size=64).digest()
        counter += 1
    vector = int.from_bytes(digest[: WIDTH // 8], "little")
    if key in FIXED_BITS:
        care, bits = FIXED_BITS[key]
        vector = (vector & ~care & MASK) | (bits & care)
    return vector


class Model:
    def __init__(self, netlist, library, held, rename=None):
        rename = rename or {}
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.points = {}
        self.pins = {}
        self.free = {}
        self.free_keys = {}
        self.clocks = {}
        for port in netlist.inputs:
            self.free[port] = MASK if held.get(port) == 1 else 0 if port in held else random_vector(f"port:{port}")
            if port not in held:
                self.free_keys[port] = (f"port:{port}", False)
        for port in netlist.outputs:
            self.points[f"port:{port}"] = port
        for name, (kind, pins) in netlist.cells.items():
            cell = library.get(kind)
            if cell is None:
                fail(f"no library cell {kind} for {name}")
            if cell["kind"] == "comb":
                outputs = {pin: pins[pin][0] for pin in cell["outputs"] if pin in pins and pins[pin]}
                inputs = {pin: pins[pin][0] for pin in cell["inputs"] if pin in pins}
                for pin, net in outputs.items():
                    self.driver[net] = (name, pin)
                for pin, net in inputs.items():
                    self.loads.setdefault(net, []).append((name, pin))
                self.gates.append((name, kind, inputs, outputs))
                continue
            # Registers pair by name, without the suffix that gives the kind of flop inferred
            register = rename.get(name, re.sub(r"\$_[A-Z0-9_]+_$", "", name))
            if "CLK" in pins and pins["CLK"]:
                self.clocks[name] = pins["CLK"][0]
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = f"{register}/{pin}" if len(nets) == 1 else f"{register}/{pin}[{bit}]"
                    if pin in cell["outputs"]:
                        state = random_vector(f"state:{key}")
                        self.free[net] = (state ^ MASK) if pin in ("QN",) else state
                        self.free_keys[net] = (f"state:{key}", pin == "QN")
                        self.driver[net] = (name, pin)
                    elif pin != "CLK" and pin != "clk":
                        self.points[key] = net
                        self.pins[key] = (name, pin)
                        self.loads.setdefault(net, []).append((name, pin))
        self.order()
        self.values = {}
        self.simulate()

    def order(self):
        ready = set(self.free) | {"1'b0", "1'b1"}
        pending = {}
        waiting = {}
        queue = []
        for gate in self.gates:
            missing = [net for net in gate[2].values() if net not in ready and net in self.driver]
            if missing:
                pending[gate[0]] = len(set(missing))
                for net in set(missing):
                    waiting.setdefault(net, []).append(gate)
            else:
                queue.append(gate)
        ordered = []
        while queue:
            gate = queue.pop()
            ordered.append(gate)
            for net in gate[3].values():
                for other in waiting.pop(net, []):
                    pending[other[0]] -= 1
                    if pending[other[0]] == 0:
                        queue.append(other)
        if len(ordered) != len(self.gates):
            fail(f"{self.netlist.path}: {len(self.gates) - len(ordered)} gates lie on a loop")
        self.gates = ordered
        self.rank = {gate[0]: index for index, gate in enumerate(ordered)}
        self.gate_of = {gate[0]: gate for gate in ordered}

    def value(self, net):
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        return self.values.get(net, 0)

    def evaluate(self, gate, values):
        name, kind, inputs, outputs = gate
        cell = self.library[kind]
        for pin, net in outputs.items():
            code, names = cell["code"][pin]
            scope = {"MASK": MASK}
            for input_name in names:
                net_in = inputs.get(input_name)
                scope[input_name] = 0 if net_in is None else values(net_in)
            yield net, eval(code, scope)

    def simulate(self):
        self.values = dict(self.free)
        for gate in self.gates:
            for net, result in self.evaluate(gate, self.value):
                self.values[net] = result

    def justify(self, net, want, budget=200000):
        """Values of free nets that give the net this value, by backtrace over whole gate input rows
        with backtracking, or None"""
        assign = {}
        steps = [0]

        def solve(current, value):
            steps[0] += 1
            if steps[0] > budget:
                return False
            if current in ("1'b0", "1'b1"):
                return value == (current == "1'b1")
            if current in assign:
                return assign[current] == value
            if current in self.free_keys:
                assign[current] = value
                return True
            if current in self.free:
                return value == (self.free[current] & 1)
            driver = self.driver.get(current)
            if driver is None or driver[0] not in self.gate_of:
                return False
            name, kind, inputs, outputs = self.gate_of[driver[0]]
            code, names = self.library[kind]["code"][driver[1]]
            rows = []
            for row in range(1 << len(names)):
                scope = {"MASK": 1}
                for index, pin in enumerate(names):
                    scope[pin] = (row >> index) & 1
                if eval(code, scope) != value:
                    continue
                conflicts = sum(1 for index, pin in enumerate(names)
                                if inputs.get(pin) in assign and assign[inputs[pin]] != (row >> index) & 1)
                rows.append((conflicts, row))
            for _, row in sorted(rows):
                saved = dict(assign)
                if all(solve(inputs[pin], (row >> index) & 1) if pin in inputs else not (row >> index) & 1
                       for index, pin in enumerate(names)):
                    return True
                assign.clear()
                assign.update(saved)
            return False

        return assign if solve(net, want) else None

    def fanout_gates(self, net):
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            for gate_name, _ in self.loads.get(current, []):
                if gate_name in self.gate_of and gate_name not in seen:
                    seen.add(gate_name)
                    stack.extend(self.gate_of[gate_name][3].values())
        return sorted(seen, key=self.rank.get)

    def fanin_nets(self, nets):
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.driver.get(net)
            if driver and driver[0] in self.gate_of:
                stack.extend(self.gate_of[driver[0]][2].values())
        return seen

    def forced(self, net, vector, cone):
        changed = {net: vector}

        def lookup(other):
            return changed[other] if other in changed else self.value(other)
        for gate_name in cone:
            for out, result in self.evaluate(self.gate_of[gate_name], lookup):
                changed[out] = result
        return changed


# Rectification: points of the old netlist that take a function of the new one

def main():
    parser = argparse.ArgumentParser(description="Find the smallest change of an old netlist that gives a new one's function")
    parser.add_argument("--old", required=True, help="netlist of the routed database")
    parser.add_argument("--new", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--liberty", required=True, nargs="+", help="Liberty files or patterns")
    parser.add_argument("--hold", default="scan_en=0", help="inputs held constant, NAME=VALUE,...")
    parser.add_argument("--ignore", nargs="*", default=[], help="output ports that scan inserts, not compared")
    parser.add_argument("--prefix", default="eco", help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="JSON file of the change")
    parser.add_argument("--tcl", help="the change as Tcl lists for the layout step")
    parser.add_argument("--spares", help="instance pattern of the spare cells: map the change onto them alone")
    parser.add_argument("--pair", nargs="*", default=[], help="[NEW_REGISTER=]SPARE_FLOP that takes a new register")
    parser.add_argument("--def", dest="def_file", help="placed DEF of the routed database")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files or patterns with the cell sizes")
    parser.add_argument("--kept", default="retire,notch,west,south", help="island regions kept for logic within reach")
    parser.add_argument("--kept-reach", type=float, default=5.0, help="um from a kept island at which logic may use it")
    parser.add_argument("--buffer-leg", type=float, default=50.0, help="longest wire in um before a spare buffer")
    parser.add_argument("--buffer-reach", type=float, default=10.0,
                        help="um from its driver beyond which a load of the change is driven through a spare buffer")
    parser.add_argument("--used-csv", help="list of the spare pins used, with their nets")
    parser.add_argument("--new-csv", help="list of the cells left without a load, with their tied inputs")
    args = parser.parse_args()

    start = time.time()
    paths = sorted(path for pattern in args.liberty for path in glob.glob(pattern))
    if not paths:
        fail("no Liberty file found")
    library = read_liberty(paths)
    log(f"{len(library)} library cells from {len(paths)} files")
    held = {}
    for item in args.hold.split(","):
        if item:
            key, value = item.split("=")
            held[key] = int(value)
    if args.spares:
        spare_main(args, library, held, start)
        return

    old = Model(Netlist(args.old), library, held)
    new = Model(Netlist(args.new), library, held)
    log(f"old {len(old.netlist.cells)} cells, {len(old.gates)} gates; new {len(new.netlist.cells)} cells, {len(new.gates)} gates")

    # Compare every observation point that both netlists have
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    scan_only = [point for point in only_old if point.split("/")[-1] in ("SE", "SI") or point.startswith("port:scan_out")]
    if len(scan_only) != len(only_old) or only_new:
        fail(f"the netlists differ in registers or pins: old only {only_old[:5]}, new only {only_new[:5]}")
    ignored = [point for point in new.points if any(fnmatch.fnmatchcase(point, f"port:{pattern}") for pattern in args.ignore)]
    for point in ignored + scan_only:
        old.points.pop(point, None)
        new.points.pop(point, None)
    log(f"{len(ignored)} output ports and {len(scan_only)} scan pins are not compared")
    failing = sorted(point for point in new.points if old.value(old.points[point]) != new.value(new.points[point]))
    log(f"{len(new.points)} observation points, {len(failing)} differ")
    for point in failing:
        log(f"  differs: {point}")

    # Index the old nets by value, so that new logic reuses what the old netlist has
    old_by_value = {0: ["1'b0"], MASK: ["1'b1"]}
    for net, value in old.values.items():
        old_by_value.setdefault(value, []).append(net)
    forbidden = set()

    patch_gates = []
    patch_nets = {}
    moves = []
    counter = [0]

    def old_equivalent(net):
        if net in patch_nets:
            return patch_nets[net]
        for candidate in old_by_value.get(new.value(net), []):
            if candidate not in forbidden:
                return candidate
        return None

    def cost(net, seen):
        if old_equivalent(net) is not None or net in seen:
            return 0
        driver = new.driver.get(net)
        if driver is None or driver[0] not in new.gate_of:
            return None
        seen.add(net)
        total = 1
        for input_net in new.gate_of[driver[0]][2].values():
            part = cost(input_net, seen)
            if part is None:
                return None
            total += part
        return total

    def build(net):
        equivalent = old_equivalent(net)
        if equivalent is not None:
            return equivalent
        name, kind, inputs, outputs = new.gate_of[new.driver[net][0]]
        connections = {pin: build(input_net) for pin, input_net in inputs.items()}
        counter[0] += 1
        instance = f"{args.prefix}_{counter[0]}"
        output_nets = {}
        for pin, out in outputs.items():
            output_nets[pin] = f"{args.prefix}_net_{counter[0]}_{pin}"
            patch_nets[out] = output_nets[pin]
        patch_gates.append({"instance": instance, "cell": kind, "inputs": connections, "outputs": output_nets,
                            "from": name})
        for pin, out in outputs.items():
            value = new.value(out)
            old.values[output_nets[pin]] = value
            old_by_value.setdefault(value, []).insert(0, output_nets[pin])
        return patch_nets[net]

    # Candidates in the new netlist: the cones of the points that differ
    new_candidates = sorted(new.fanin_nets([new.points[point] for point in failing]))
    log(f"{len(new_candidates)} new nets in the cones of the differing points")

    def points_reached(net):
        reached = {net}
        for gate_name in old.fanout_gates(net):
            reached.update(old.gate_of[gate_name][3].values())
        return reached

    rounds = 0
    while failing:
        rounds += 1
        failing_set = set(failing)
        targets = {point: new.value(new.points[point]) for point in new.points}
        candidate_nets = sorted(old.fanin_nets([old.points[point] for point in failing]))
        best = None
        for net in candidate_nets:
            if net in ("1'b0", "1'b1") or net in old.free:
                continue
            cone = old.fanout_gates(net)
            zero = old.forced(net, 0, cone)
            one = old.forced(net, MASK, cone)
            reached = set(zero) | {net}
            points = [point for point, point_net in old.points.items() if point_net in reached]
            ok_zero = MASK
            ok_one = MASK
            for point in points:
                point_net = old.points[point]
                ok_zero &= ~(zero[point_net] ^ targets[point]) & MASK
                ok_one &= ~(one[point_net] ^ targets[point]) & MASK
            if (ok_zero | ok_one) != MASK:
                continue
            fixed = sum(1 for point in points if point in failing_set)
            if fixed == 0:
                continue
            care = ok_zero ^ ok_one
            required = ok_one & care
            choice = None
            forbidden.clear()
            forbidden.update(reached)
            for candidate in new_candidates:
                value = new.value(candidate)
                for inverted in (False, True):
                    if ((value ^ (MASK if inverted else 0)) ^ required) & care:
                        continue
                    part = cost(candidate, set())
                    if part is None:
                        continue
                    part += 1 if inverted else 0
                    if choice is None or part < choice[0]:
                        choice = (part, candidate, inverted)
            if choice is None:
                continue
            score = (fixed, -choice[0])
            if best is None or score > best[0]:
                best = (score, net, choice, points)
        # Else move the pin of a differing point alone onto the new logic
        pin_move = None
        if best is None:
            forbidden.clear()
            for point in failing:
                part = cost(new.points[point], set())
                if part is not None and (pin_move is None or part < pin_move[0]):
                    pin_move = (part, point)
            if pin_move is None:
                fail(f"no single point repairs the {len(failing)} differing points that remain")
            best = ((1, -pin_move[0]), old.points[pin_move[1]], (pin_move[0], new.points[pin_move[1]], False), [])
        (fixed, negative_cost), net, (part, candidate, inverted), points = best
        forbidden.clear()
        if pin_move is None:
            forbidden.update(points_reached(net))
        source = build(candidate)
        if inverted:
            counter[0] += 1
            instance = f"{args.prefix}_{counter[0]}"
            output = f"{args.prefix}_net_{counter[0]}_Y"
            patch_gates.append({"instance": instance, "cell": "INVx1_ASAP7_75t_R", "inputs": {"A": source},
                                "outputs": {"Y": output}, "from": "inverter"})
            old.values[output] = MASK ^ old.value(source)
            source = output
        if pin_move is not None:
            instance, pin = old.pins[pin_move[1]]
            moves.append({"pin": f"{instance}/{pin}", "net": net, "source": source, "fixes": 1, "cells": part})
            log(f"round {rounds}: pin {instance}/{pin} leaves {net} for {source} ({part} new cells)")
            old.points[pin_move[1]] = source
            failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
            continue
        moves.append({"net": net, "source": source, "fixes": fixed, "cells": part})
        log(f"round {rounds}: net {net} takes {source} ({part} new cells), {fixed} points repaired")

        # Give the old model the new function at that net, and cut the net from its old driver
        cone = old.fanout_gates(net)
        for changed_net, value in old.forced(net, old.value(source), cone).items():
            old.values[changed_net] = value
        driver = old.driver.pop(net, None)
        if driver and driver[0] in old.gate_of:
            name, kind, inputs, outputs = old.gate_of[driver[0]]
            outputs = {pin: (f"cut:{out}" if out == net else out) for pin, out in outputs.items()}
            old.gate_of[name] = (name, kind, inputs, outputs)
        old.free[net] = old.values[net]
        failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
        if rounds > 200:
            fail("the search does not converge")

    # Write the change as Tcl lists for the layout step
    if args.tcl:
        with open(args.tcl, "w") as handle:
            handle.write(f"# Change of {args.old} to the function of {args.new}, written by flow/logic_diff.py\n")
            handle.write("set eco_cells {\n")
            for gate in patch_gates:
                inputs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["inputs"].items()))
                outputs = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(gate["outputs"].items()))
                handle.write(f"    {{{gate['instance']} {gate['cell']} {{{inputs}}} {{{outputs}}}}}\n")
            handle.write("}\n")
            handle.write("set eco_moves {\n")
            for move in moves:
                if "pin" in move:
                    instance, pin = move["pin"].rsplit("/", 1)
                    handle.write(f"    {{pin {{{instance}}} {pin} {{{move['source']}}}}}\n")
                else:
                    handle.write(f"    {{net {{{move['net']}}} - {{{move['source']}}}}}\n")
            handle.write("}\n")

    result = {"old": args.old, "new": args.new, "width": WIDTH, "gates": patch_gates, "moves": moves,
              "differing_points": len(failing), "seconds": round(time.time() - start, 1)}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    log(f"{len(patch_gates)} new cells, {len(moves)} nets take a new driver, in {result['seconds']} s")


# Spare mode: the change is made of the spare cells of the routed database alone

SPARE_GATES = {
    "inv": ("A",),
    "nand2": ("A", "B"),
    "nor2": ("A", "B"),
    "xor2": ("A", "B"),
    "aoi22": ("A1", "A2", "B1", "B2"),
    "oai22": ("A1", "A2", "B1", "B2"),
}
SYMMETRIC = ("nand2", "nor2", "xor2")
HANDOFF_TYPES = {"flop": "sdfh"}


def gate_value(kind, values, mask):
    if kind == "inv":
        return ~values[0] & mask
    if kind == "buf":
        return values[0]
    if kind == "nand2":
        return ~(values[0] & values[1]) & mask
    if kind == "nor2":
        return ~(values[0] | values[1]) & mask
    if kind == "xor2":
        return values[0] ^ values[1]
    if kind == "aoi22":
        return ~((values[0] & values[1]) | (values[2] & values[3])) & mask
    if kind == "oai22":
        return ~((values[0] | values[1]) & (values[2] | values[3])) & mask
    raise ValueError(kind)


def exact_network(target, leaves, mask):
    """Smallest tree of spare gates for a truth table, up to three gates, or None.
    leaves: {truth table: reference}. A node is ("leaf", reference) or (kind, [nodes])."""
    level0 = {tt: ("leaf", ref) for tt, ref in leaves.items()}
    if target in level0:
        return level0[target], 0
    items0 = list(level0.items())
    pairs0 = [(a, b) for i, a in enumerate(items0) for b in items0[i:]]
    level1 = {}

    def keep(table, tt, node):
        if tt not in level0 and tt not in table:
            table[tt] = node
    for tt, node in items0:
        keep(level1, ~tt & mask, ("inv", [node]))
    for (ta, na), (tb, nb) in pairs0:
        for kind in SYMMETRIC:
            keep(level1, gate_value(kind, (ta, tb), mask), (kind, [na, nb]))
    for i, ((ta, na), (tb, nb)) in enumerate(pairs0):
        for (tc, nc), (td, nd) in pairs0[i:]:
            for kind in ("aoi22", "oai22"):
                keep(level1, gate_value(kind, (ta, tb, tc, td), mask), (kind, [na, nb, nc, nd]))
    if target in level1:
        return level1[target], 1
    items1 = list(level1.items())

    # Two gates: one gate of the first level feeds a second gate
    best_inverted = None
    level2 = {}
    for t1, n1 in items1:
        for t0, n0 in items0:
            for kind in SYMMETRIC:
                keep(level2, gate_value(kind, (t1, t0), mask), (kind, [n1, n0]))
    if target in level2:
        return level2[target], 2
    for t1, n1 in items1:
        for (tb, nb) in items0:
            for (tc, nc), (td, nd) in pairs0:
                for kind in ("aoi22", "oai22"):
                    value = gate_value(kind, (t1, tb, tc, td), mask)
                    if value == target:
                        return (kind, [n1, nb, nc, nd]), 2
                    if value == ~target & mask and best_inverted is None:
                        best_inverted = ("inv", [(kind, [n1, nb, nc, nd])])
    if target in level2:
        return level2[target], 2
    if (~target & mask) in level1:
        return ("inv", [level1[~target & mask]]), 2
    if best_inverted is not None:
        return best_inverted, 3
    if (~target & mask) in level2:
        return ("inv", [level2[~target & mask]]), 3

    # Three gates: a two-input gate of two first-level gates
    if len(items1) <= 600:
        for i, (ta, na) in enumerate(items1):
            for tb, nb in items1[i:]:
                for kind in SYMMETRIC:
                    if gate_value(kind, (ta, tb), mask) == target:
                        return (kind, [na, nb]), 3
    return None


def variable_table(index, count):
    rows = 1 << count
    return sum(1 << row for row in range(rows) if (row >> index) & 1)


def network_for(table, count, leaves):
    """Spare gate tree for a truth table of count variables, by exact search, else by Shannon expansion."""
    mask = (1 << (1 << count)) - 1
    found = exact_network(table, leaves, mask) if count <= 5 else None
    if found is not None:
        return found[0]
    for index in range(count):
        variable = variable_table(index, count)
        if variable not in leaves:
            continue
        high = ((table & variable) | ((table & variable) >> (1 << index))) & mask
        low = ((table & ~variable) | ((table & ~variable) << (1 << index))) & mask
        if high == low:
            continue
        small = {variable_table(0, 3): ("node", network_for(high, count, leaves)),
                 variable_table(1, 3): ("node", network_for(low, count, leaves)),
                 variable_table(2, 3): leaves[variable], 0: leaves[0], 0xFF: leaves[mask]}
        if (~variable & mask) in leaves:
            small[~variable_table(2, 3) & 0xFF] = leaves[~variable & mask]
        mux = (variable_table(2, 3) & variable_table(0, 3)) | (~variable_table(2, 3) & 0xFF & variable_table(1, 3))
        found = exact_network(mux, small, 0xFF)
        if found is None:
            fail("no spare gate network for a multiplexer")
        return graft(found[0])
    fail(f"no spare gate network for a function of {count} inputs")


def graft(node):
    if node[0] == "leaf":
        reference = node[1]
        if isinstance(reference, tuple) and reference[0] == "node":
            return graft(reference[1]) if reference[1][0] != "leaf" else reference[1]
        return node
    return (node[0], [graft(child) for child in node[1]])


def read_placement(def_path, lef_paths):
    sizes = {}
    for path in lef_paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    places = {}
    masters = {}
    units = 1000.0
    with open(def_path) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside and line.lstrip().startswith("- "):
                words = line.split()
                name = words[1].replace("\\", "")
                master = words[2]
                if "(" in words:
                    at = words.index("(")
                    width, height = sizes.get(master, (0.0, 0.0))
                    places[name] = (int(words[at + 1]) / units + width / 2, int(words[at + 2]) / units + height / 2)
                masters[name] = master
    return places, masters


def distance(a, b):
    return ((a[0] - b[0]) ** 2 + (a[1] - b[1]) ** 2) ** 0.5


def centroid(points):
    points = [point for point in points if point is not None]
    if not points:
        return None
    return (sum(point[0] for point in points) / len(points), sum(point[1] for point in points) / len(points))


def spare_main(args, library, held, start):
    spare_pattern = args.spares
    places, masters = read_placement(args.def_file, sorted(path for pattern in args.lef for path in glob.glob(pattern)))
    log(f"{len(places)} placed cells read from {args.def_file}")

    # Pair the new register with the named spare flop
    new_netlist = Netlist(args.new)
    old_netlist = Netlist(args.old)
    pairs = {}
    for item in args.pair:
        register, _, flop = item.rpartition("=")
        if flop not in old_netlist.cells:
            fail(f"no spare flop {flop} in {args.old}")
        pairs[flop] = register
    new = Model(new_netlist, library, held)
    old_registers = {re.sub(r"\$_[A-Z0-9_]+_$", "", name) for name, (kind, _) in old_netlist.cells.items()
                     if library[kind]["kind"] == "seq"}
    new_registers = {re.sub(r"\$_[A-Z0-9_]+_$", "", name): name for name, (kind, _) in new_netlist.cells.items()
                     if library[kind]["kind"] == "seq"}
    unpaired = sorted(set(new_registers) - old_registers)
    for flop, register in list(pairs.items()):
        if not register:
            if len(unpaired) != 1:
                fail(f"name the register for {flop}: the new netlist has {len(unpaired)} new registers {unpaired[:5]}")
            pairs[flop] = unpaired[0]
    for flop, register in pairs.items():
        if register not in new_registers:
            fail(f"no register {register} in {args.new}")
        log(f"new register {register} pairs with spare flop {flop} at {places.get(flop)}")

    # Justify the rare conditions of each new register's next state in slices of the vectors.
    # Its load condition is a decode of a dozen bits, which uniform vectors never meet, so its
    # next state would read as a plain hold and pick up any old net that happens to match.
    slice_width = 32
    slices = 0
    for register in pairs.values():
        data = new.netlist.cells[new_registers[register]][1]["D"][0]
        for net in sorted(new.fanin_nets([data])):
            value = new.value(net)
            if value not in (0, MASK) or net in ("1'b0", "1'b1") or net in new.free:
                continue
            if slices >= WIDTH // slice_width * 3 // 4:
                log(f"no slice of the vectors left for {net} of {register}")
                break
            assign = new.justify(net, 0 if value else 1)
            if assign is None:
                continue
            care = ((1 << slice_width) - 1) << (slices * slice_width)
            for free_net, level in assign.items():
                key, inverted = new.free_keys[free_net]
                bits = care if level != inverted else 0
                held_care, held_bits = FIXED_BITS.get(key, (0, 0))
                FIXED_BITS[key] = (held_care | care, held_bits | bits)
            slices += 1
    if slices:
        new = Model(new_netlist, library, held)
        log(f"{slices} slices of {slice_width} vectors justify rare conditions of the new registers")
    old = Model(old_netlist, library, held, rename=pairs)
    log(f"old {len(old.netlist.cells)} cells, {len(old.gates)} gates; new {len(new.netlist.cells)} cells, {len(new.gates)} gates")

    # Leave out the spare cells' own points: spare flops' D, SI and SE, spare clock gates' ENA and SE
    spare_points = [point for point, (name, pin) in old.pins.items()
                    if fnmatch.fnmatchcase(name, spare_pattern) and name not in pairs]
    for point in spare_points:
        old.points.pop(point)
    paired_scan = [f"{register}/{pin}" for register in pairs.values() for pin in ("SI", "SE")]
    only_old = sorted(set(old.points) - set(new.points))
    only_new = sorted(set(new.points) - set(old.points))
    scan_only = [point for point in only_old if point.split("/")[-1] in ("SE", "SI") or point.startswith("port:scan_out")]
    if len(scan_only) != len(only_old) or only_new:
        fail(f"the netlists differ in registers or pins: old only {only_old[:5]}, new only {only_new[:5]}")
    ignored = [point for point in new.points if any(fnmatch.fnmatchcase(point, f"port:{pattern}") for pattern in args.ignore)]
    for point in ignored + scan_only:
        old.points.pop(point, None)
        new.points.pop(point, None)
    log(f"{len(spare_points)} points of spare cells, {len(ignored)} output ports and {len(scan_only)} scan pins "
        f"({len([p for p in paired_scan if p in scan_only])} of the paired flops) are not compared")

    # Compare the paired registers with their effective next state where the new netlist clocks them through a gate:
    # the spare flop's clock gate is opened, so its D must give enable ? D : Q
    gate_cells = {name for name, (kind, _) in new.netlist.cells.items() if library[kind]["kind"] == "gate"}
    for flop, register in pairs.items():
        name = new_registers[register]
        clock = new.clocks.get(name)
        seen = set()
        while clock in new.driver and clock not in seen:
            seen.add(clock)
            driver_name, _ = new.driver[clock]
            if driver_name in new.gate_of and len(new.gate_of[driver_name][2]) == 1:
                clock = list(new.gate_of[driver_name][2].values())[0]
                continue
            break
        gate = None
        for cell, (kind, pins) in new.netlist.cells.items():
            if cell in gate_cells and any(clock in nets for pin, nets in pins.items() if pin == "GCLK"):
                gate = (cell, pins)
        if gate is None:
            log(f"{register} is clocked by the free-running clock in the new netlist")
            continue
        enable_nets = [gate[1][pin][0] for pin in ("ENA", "SE") if pin in gate[1] and gate[1][pin]]
        enable = 0
        for net in enable_nets:
            enable |= new.value(net)
        data = new.value(new.points[f"{register}/D"])
        state = new.value(new.netlist.cells[name][1]["QN"][0]) ^ MASK
        next_net = f"next:{register}"
        new.values[next_net] = (enable & data) | (~enable & state & MASK)
        log(f"{register} is clocked through {gate[0]}: its spare flop takes enable ? D : Q")
        hold_cell = {"inputs": ["S", "A", "B"], "outputs": {"Y": "(S * A) + (!S * B)"}, "kind": "comb"}
        hold_cell["code"] = {"Y": liberty_expression("(S * A) + (!S * B)")}
        library["eco_hold_mux"] = hold_cell
        enable_net = enable_nets[0]
        if len(enable_nets) > 1:
            library["eco_or2"] = {"inputs": ["A", "B"], "outputs": {"Y": "A + B"}, "kind": "comb",
                                  "code": {"Y": liberty_expression("A + B")}}
            gate_or = (f"or:{register}", "eco_or2", {"A": enable_nets[0], "B": enable_nets[1]}, {"Y": f"enable:{register}"})
            new.gates.append(gate_or)
            new.gate_of[gate_or[0]] = gate_or
            new.driver[f"enable:{register}"] = (gate_or[0], "Y")
            new.values[f"enable:{register}"] = enable
            enable_net = f"enable:{register}"
        qn = new.netlist.cells[name][1]["QN"][0]
        library["eco_inv"] = {"inputs": ["A"], "outputs": {"Y": "!A"}, "kind": "comb", "code": {"Y": liberty_expression("!A")}}
        gate_q = (f"q:{register}", "eco_inv", {"A": qn}, {"Y": f"q:{register}"})
        gate_next = (f"next:{register}", "eco_hold_mux", {"S": enable_net, "A": new.points[f"{register}/D"], "B": f"q:{register}"},
                     {"Y": next_net})
        for item in (gate_q, gate_next):
            new.gates.append(item)
            new.gate_of[item[0]] = item
            new.driver[item[3]["Y"]] = (item[0], "Y")
        new.values[f"q:{register}"] = state
        new.rank[gate_q[0]] = len(new.rank)
        new.rank[gate_next[0]] = len(new.rank)
        new.points[f"{register}/D"] = next_net

    targets = {point: new.value(new.points[point]) for point in new.points}
    failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
    log(f"{len(new.points)} observation points, {len(failing)} differ")
    for point in failing:
        log(f"  differs: {point}")
    differing = list(failing)
    new_candidates = sorted(new.fanin_nets([new.points[point] for point in failing]))

    # Nets of the old netlist by value, and the tie nets that no change may drive
    tie_nets = {net for net, (name, pin) in old.driver.items()
                if name in old.gate_of and not library[old.gate_of[name][1]]["inputs"]}
    old_by_value = {}
    for net, value in old.values.items():
        old_by_value.setdefault(value, []).append(net)
    point_of_pin = {pin: point for point, pin in old.pins.items()}
    reverse_pairs = {register: flop for flop, register in pairs.items()}
    new_signals = {}
    for flop, register in pairs.items():
        qn = old.netlist.cells[flop][1]["QN"][0]
        new_signals[qn] = old.value(qn)
    patch_gates = []
    patch_values = {}
    patch_near = {}
    moves = []
    counter = [0]

    def place_of_net(net):
        if net in patch_values:
            return None
        driver = old.driver.get(net)
        return places.get(driver[0]) if driver else None

    # A constant is never taken from an old net: under the held inputs a net such as a buffered scan_en
    # reads as one, and would put that input on the change's paths
    def nearest_equivalent(value, near, forbidden):
        if value in (0, MASK):
            return None
        best = None
        for net in old_by_value.get(value, []):
            if net in forbidden or net in tie_nets:
                continue
            where = patch_near.get(net) if net in patch_values else place_of_net(net)
            score = distance(where, near) if where and near else 1e9
            if net in patch_values and score > args.buffer_reach:
                continue
            if best is None or score < best[0]:
                best = (score, net)
        return best[1] if best else None

    def new_frontier(net, forbidden, near, frontier, inside):
        if new.value(net) in (0, MASK):
            return True
        equivalent = nearest_equivalent(new.value(net), near, forbidden) if net not in inside else None
        if equivalent is not None:
            frontier[net] = equivalent
            return True
        driver = new.driver.get(net)
        if driver is None or driver[0] not in new.gate_of:
            return False
        inside.add(net)
        for input_net in new.gate_of[driver[0]][2].values():
            if input_net in frontier or input_net in inside:
                continue
            if not new_frontier(input_net, forbidden, near, frontier, inside):
                return False
            if len(frontier) > 8:
                return False
        return True

    def table_of(net, frontier, count):
        mask = (1 << (1 << count)) - 1
        local = {n: variable_table(i, count) for i, n in enumerate(frontier)}

        def value(n):
            if n in local:
                return local[n]
            if new.value(n) == MASK:
                return mask
            if new.value(n) == 0:
                return 0
            gate = new.gate_of[new.driver[n][0]]
            name, kind, inputs, outputs = gate
            cell = library[kind]
            for pin, out in outputs.items():
                code, names = cell["code"][pin]
                scope = {"MASK": mask}
                for input_name in names:
                    scope[input_name] = value(inputs[input_name]) if input_name in inputs else 0
                local[out] = eval(code, scope)
            return local[n]
        return value(net)

    def build_function(support, table, near):
        """Map a function of old nets onto spare gates, reusing nets that already carry a literal."""
        count = len(support)
        mask = (1 << (1 << count)) - 1
        leaves = {0: "tie0", mask: "tie1"}
        values = [old.value(net) for net in support]
        for index, net in enumerate(support):
            leaves[variable_table(index, count)] = net
        for index, net in enumerate(support):
            complement = nearest_equivalent(values[index] ^ MASK, near or place_of_net(net), set())
            if complement is not None:
                leaves.setdefault(~variable_table(index, count) & mask, complement)
        node = network_for(table, count, leaves)
        made = []

        def emit(node):
            if node[0] == "leaf":
                return node[1]
            inputs = [emit(child) for child in node[1]]
            for gate in made + patch_gates:
                if gate["type"] == node[0] and gate["input_list"] == inputs:
                    return gate["output"]
            counter[0] += 1
            output = f"{args.prefix}_net_{counter[0]}"
            gate = {"id": counter[0], "type": node[0], "input_list": inputs,
                    "inputs": dict(zip(SPARE_GATES[node[0]], inputs)), "output": output}
            made.append(gate)
            in_values = [0 if net == "tie0" else MASK if net == "tie1" else patch_values.get(net, old.value(net)) for net in inputs]
            patch_values[output] = gate_value(node[0], in_values, MASK)
            patch_near[output] = near
            old_by_value.setdefault(patch_values[output], []).insert(0, output)
            old.values[output] = patch_values[output]
            return output
        output = emit(node)
        patch_gates.extend(made)
        return output, made

    moved_pins = {}

    def rewire(loads, net):
        for name, pin in loads:
            moved_pins[(name, pin)] = net
            old_net = None
            if name in old.gate_of:
                inputs = old.gate_of[name][2]
                old_net = inputs[pin]
                inputs[pin] = net
            else:
                point = point_of_pin[(name, pin)]
                old_net = old.points[point]
                old.points[point] = net
            old.loads[old_net].remove((name, pin))
            old.loads.setdefault(net, []).append((name, pin))

    def patch_order():
        made_by = {gate["output"]: gate for gate in patch_gates}
        ordered = []
        placed = set()

        def visit(gate):
            if gate["output"] in placed:
                return
            placed.add(gate["output"])
            for net in gate["input_list"]:
                if net in made_by:
                    visit(made_by[net])
            ordered.append(gate)
        for gate in patch_gates:
            visit(gate)
        return ordered

    def resimulate():
        for _ in range(2):
            for gate in patch_order():
                in_values = [0 if net == "tie0" else MASK if net == "tie1" else patch_values.get(net, old.value(net)) for net in gate["input_list"]]
                patch_values[gate["output"]] = gate_value(gate["type"], in_values, MASK)
            old.free.update(patch_values)
            old.simulate()

    def reached_values(loads, vector):
        changed = {}
        points = {}
        gates = set()
        for name, pin in loads:
            if name in old.gate_of:
                gates.add(name)
            else:
                points[point_of_pin[(name, pin)]] = vector
        cone = set(gates)
        for name in gates:
            for net in old.gate_of[name][3].values():
                cone.update(old.fanout_gates(net))
        forced = set(loads)
        for name in sorted(cone, key=old.rank.get):
            gate_name, kind, inputs, outputs = old.gate_of[name]
            cell = library[kind]
            for pin, out in outputs.items():
                code, names = cell["code"][pin]
                scope = {"MASK": MASK}
                for input_name in names:
                    net = inputs.get(input_name)
                    if (name, input_name) in forced:
                        scope[input_name] = vector
                    elif net is None:
                        scope[input_name] = 0
                    else:
                        scope[input_name] = changed.get(net, old.value(net))
                changed[out] = eval(code, scope)
        for point, net in old.points.items():
            if net in changed:
                points[point] = changed[net]
        return points, changed

    # Rectify in rounds: each round moves one net's loads, or some of them, or one register pin, onto spare logic
    rounds = 0
    while failing:
        rounds += 1
        if rounds > 100:
            fail("the search does not converge")
        failing_set = set(failing)
        failing_nets = [old.points[point] for point in failing]
        cone_nets = sorted(old.fanin_nets(failing_nets))
        best = None
        for net in cone_nets:
            if net in ("1'b0", "1'b1") or net in tie_nets or net in patch_values:
                continue
            loads = list(old.loads.get(net, []))
            if not loads:
                continue
            load_sets = []
            if net not in old.free:
                load_sets.append(("net", loads))
            toward = []
            for load in loads:
                points, _ = reached_values([load], 0)
                if points and set(points) <= failing_set:
                    toward.append(load)
            if toward and len(toward) < len(loads):
                load_sets.append(("loads", toward))
            for kind, load_set in load_sets:
                zero, _ = reached_values(load_set, 0)
                one, changed = reached_values(load_set, MASK)
                ok_zero = MASK
                ok_one = MASK
                for point in zero:
                    ok_zero &= ~(zero[point] ^ targets[point]) & MASK
                    ok_one &= ~(one[point] ^ targets[point]) & MASK
                if (ok_zero | ok_one) != MASK:
                    continue
                fixed = sum(1 for point in zero if point in failing_set)
                if fixed == 0:
                    continue
                care = ok_zero ^ ok_one
                required = ok_one & care
                forbidden = set(changed) | {net}
                near = centroid([places.get(name) for name, pin in load_set])
                current = old.value(net)
                choices = []

                # The old function where no new register is set, another old net or a constant where one is
                for signal, select in new_signals.items():
                    for polarity, active in ((0, select ^ MASK), (1, select)):
                        if ((current ^ required) & care & ~active & MASK):
                            continue
                        want = care & active
                        for value, label in ((0, "tie0"), (MASK, "tie1")):
                            if not ((value ^ required) & want):
                                choices.append((1, ("select", signal, polarity, label)))
                        if any(choice[0] == 1 for choice in choices):
                            continue
                        for other in cone_nets:
                            if other in forbidden or other in tie_nets:
                                continue
                            if not ((old.value(other) ^ required) & want):
                                choices.append((2, ("select", signal, polarity, other)))
                                break

                # A net of the new netlist that gives the required function
                if not choices:
                    for candidate in new_candidates:
                        value = new.value(candidate)
                        if (value ^ required) & care:
                            continue
                        frontier = {}
                        if new_frontier(candidate, forbidden, near, frontier, set()):
                            choices.append((len(frontier), ("new", candidate, frontier)))
                if not choices:
                    continue
                choice = min(choices, key=lambda item: item[0])
                score = (fixed, -choice[0], kind == "net")
                if best is None or score > best[0]:
                    best = (score, net, kind, load_set, choice[1], near)

        # Else move the pin of a differing point alone onto the new logic
        if best is None:
            for point in failing:
                name, pin = old.pins[point]
                near = places.get(name)
                frontier = {}
                if new_frontier(new.points[point], {old.points[point]}, near, frontier, set()):
                    choice = ("new", new.points[point], frontier)
                    if best is None or len(frontier) < len(best[4][2]):
                        best = ((1, -len(frontier), False), old.points[point], "pin", [(name, pin)], choice, near)
            if best is None:
                fail(f"no single change repairs the {len(failing)} differing points that remain")
        score, net, kind, load_set, choice, near = best

        # Map the chosen function onto spare gates
        if choice[0] == "select":
            _, signal, polarity, other = choice
            support = [signal, net] + ([] if other in ("tie0", "tie1") else [other])
            count = len(support)
            mask = (1 << (1 << count)) - 1
            select = variable_table(0, count) if polarity else ~variable_table(0, count) & mask
            keep_table = variable_table(1, count)
            take = 0 if other == "tie0" else mask if other == "tie1" else variable_table(2, count)
            table = (select & take) | (~select & mask & keep_table)
            description = f"{'not ' if not polarity else ''}{signal} ? {other} : {net}"
        else:
            _, candidate, frontier = choice
            support = list(frontier.values())
            order = list(frontier.keys())
            table = table_of(candidate, order, len(order))
            description = f"{candidate} of the new netlist over {len(support)} nets"
        output, made = build_function(support, table, near)
        rewire(load_set, output)
        moves.append({"kind": kind, "net": net, "loads": [f"{name}/{pin}" for name, pin in load_set],
                      "source": output, "function": description, "cells": len(made), "fixes": score[0]})
        log(f"round {rounds}: {kind} {net} ({len(load_set)} loads) takes {output} = {description}, "
            f"{len(made)} spare cells, {score[0]} points repaired")
        resimulate()
        failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
    log(f"{rounds} rounds, {len(patch_gates)} spare gates of the function, {len(failing)} points differ")

    # Check the mapped change on every point before it goes into the layout
    resimulate()
    failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
    if failing:
        fail(f"the spare gate mapping leaves {len(failing)} points different: {failing[:5]}")

    # Collect the spare cells by island and type
    spare_name = re.compile(r"^(spare_[a-z]+_\d+)_([a-z0-9]+)_(\d+)$")
    islands = {}
    free_spares = {}
    for name, (kind, pins) in old.netlist.cells.items():
        match = spare_name.match(name)
        if not match:
            continue
        island, spare_type = match.group(1), match.group(2)
        islands.setdefault(island, {})[spare_type + match.group(3)] = name
        if spare_type in SPARE_GATES or spare_type == "buf":
            output = "Y"
            if not pins.get(output):
                free_spares.setdefault(spare_type, []).append(name)

    def tie_net(island, level):
        cell = islands[island].get(f"tie{'lo' if level == 0 else 'hi'}0")
        return old.netlist.cells[cell][1]["L" if level == 0 else "H"][0]

    def island_of(name):
        return spare_name.match(name).group(1)

    kept_regions = set(args.kept.split(","))

    def region_of(name):
        return island_of(name).split("_")[1]

    assigned = {}
    used_flops = list(pairs)

    def load_places(net):
        result = []
        for name, pin in old.loads.get(net, []):
            result.append(places.get(name))
        for gate in patch_gates:
            if net in gate["input_list"]:
                result.append(gate.get("place"))
        return result

    def driver_place(net):
        for gate in patch_gates:
            if gate["output"] == net:
                return gate.get("place")
        if net in ("tie0", "tie1") or net in new_signals:
            return None
        driver = old.driver.get(net)
        return places.get(driver[0]) if driver else None

    def ideal(gate):
        points = [driver_place(net) for net in gate["input_list"]] + load_places(gate["output"])
        return centroid(points)

    def take_spare(spare_type, where):
        best = None
        for name in free_spares.get(spare_type, []):
            place = places[name]
            gap = distance(place, where)
            if region_of(name) in kept_regions and gap > args.kept_reach:
                continue
            if best is None or gap < best[0]:
                best = (gap, name)
        if best is None:
            fail(f"no free spare {spare_type} for a place at {where}")
        free_spares[spare_type].remove(best[1])
        return best[1], best[0]

    # Place each gate of the change on the nearest free spare of its type, from its ideal place
    for gate in patch_gates:
        gate["place"] = None
    for _ in range(8):
        for gate in patch_gates:
            gate["place"] = ideal(gate)
    for gate in patch_gates:
        where = ideal(gate) or gate["place"]
        gate["ideal"] = where
        gate["instance"], gate["gap"] = take_spare(gate["type"], where)
        gate["place"] = places[gate["instance"]]

    # Drive the far loads of each net of the change through spare buffers, a leg at most buffer_leg long
    buffers = []
    nets = list(new_signals) + [gate["output"] for gate in patch_gates]
    for net in nets:
        source = places[next(flop for flop in pairs if old.netlist.cells[flop][1]["QN"][0] == net)] if net in new_signals \
            else next(gate["place"] for gate in patch_gates if gate["output"] == net)
        reach = args.buffer_reach if net in new_signals else args.buffer_leg
        far_pins = [(name, pin) for name, pin in old.loads.get(net, [])
                    if (name, pin) in moved_pins and distance(places[name], source) > reach]
        far_gates = [gate for gate in patch_gates if net in gate["input_list"] and distance(gate["place"], source) > reach]
        if not far_pins and not far_gates:
            continue
        target = centroid([places[name] for name, pin in far_pins] + [gate["place"] for gate in far_gates])
        current = source
        driver_net = net
        while True:
            gap = distance(current, target)
            step = target if gap <= args.buffer_leg else (
                current[0] + (target[0] - current[0]) * args.buffer_leg / gap,
                current[1] + (target[1] - current[1]) * args.buffer_leg / gap)
            instance, miss = take_spare("buf", step)
            counter[0] += 1
            output = f"{args.prefix}_net_{counter[0]}"
            buffer = {"id": counter[0], "type": "buf", "input_list": [driver_net], "inputs": {"A": driver_net},
                      "output": output, "instance": instance, "place": places[instance], "ideal": step, "gap": miss}
            patch_values[output] = old.value(driver_net)
            buffers.append(buffer)
            log(f"buffer {instance} drives {net} on at {places[instance][0]:.1f} {places[instance][1]:.1f} um, "
                f"{miss:.1f} um from its place on the way")
            driver_net = output
            current = places[instance]
            if step == target:
                break
        rewire(far_pins, driver_net)
        for gate in far_gates:
            gate["input_list"] = [driver_net if item == net else item for item in gate["input_list"]]
            gate["inputs"] = dict(zip(SPARE_GATES[gate["type"]], gate["input_list"]))
    patch_gates.extend(buffers)
    resimulate()
    failing = sorted(point for point in new.points if old.value(old.points[point]) != targets[point])
    if failing:
        fail(f"the buffered change leaves {len(failing)} points different")

    # Open the clock gate of each paired spare flop: its enable moves from the island's tie-low to its tie-high net
    gate_moves = []
    for flop in pairs:
        clock = old.netlist.cells[flop][1]["CLK"][0]
        seen = set()
        gate = None
        while clock not in seen:
            seen.add(clock)
            driver = old.driver.get(clock)
            if driver is None:
                break
            kind = old.netlist.cells[driver[0]][0]
            if library[kind]["kind"] == "gate":
                gate = driver[0]
                break
            clock = list(old.gate_of[driver[0]][2].values())[0] if driver[0] in old.gate_of else None
        if gate is None:
            log(f"{flop} is clocked without a spare clock gate")
            continue
        enable = old.netlist.cells[gate][1]["ENA"][0]
        tie_driver = old.driver[enable][0]
        high = tie_net(island_of(tie_driver), 1)
        gate_moves.append((gate, "ENA", enable, high))
        log(f"{gate} clocks {flop}: ENA moves from {enable} to {high}")

    # Find the old cells that the change leaves without a load; they stay as new spares with inputs tied low
    port_nets = {net for point, net in old.points.items() if point.startswith("port:")}
    patch_inputs = {net for gate in patch_gates for net in gate["input_list"]}
    new_spares = []
    queue = [move["net"] for move in moves if move["kind"] == "net"]
    done = set()
    while queue:
        net = queue.pop(0)
        driver = old.driver.get(net)
        if driver is None or driver[0] not in old.gate_of or driver[0] in done:
            continue
        name, kind, inputs, outputs = old.gate_of[driver[0]]
        if fnmatch.fnmatchcase(name, spare_pattern) or not inputs:
            continue
        if any(old.loads.get(out) or out in port_nets or out in patch_inputs for out in outputs.values()):
            continue
        done.add(name)
        where = places.get(name)
        island = min(islands, key=lambda item: distance(places[islands[item]["tielo0"]], where)
                     if "tielo0" in islands[item] else 1e9)
        low = tie_net(island, 0)
        new_spares.append({"instance": name, "cell": kind, "inputs": dict(inputs), "tie": low, "outputs": dict(outputs)})
        for pin, input_net in inputs.items():
            old.loads[input_net].remove((name, pin))
            queue.append(input_net)
        log(f"{name} ({kind}) drives nothing after the change and stays as a spare, inputs on {low}")

    # Report the spares used and their distances from their ideal places
    for gate in patch_gates:
        log(f"spare {gate['instance']} ({gate['type']}) at {gate['place'][0]:.2f} {gate['place'][1]:.2f} um, "
            f"{gate['gap']:.2f} um from its ideal place, drives {gate['output']}")
    resolved = {}
    for gate in patch_gates:
        island = island_of(gate["instance"])
        resolved[gate["instance"]] = {pin: (tie_net(island, 0) if net == "tie0" else tie_net(island, 1) if net == "tie1" else net)
                                      for pin, net in gate["inputs"].items()}

    # Write the pins to connect for the layout step
    connections = []
    for gate in patch_gates:
        for pin, net in resolved[gate["instance"]].items():
            connections.append((gate["instance"], pin, net))
        connections.append((gate["instance"], "Y", gate["output"]))
    for pin_key, net in sorted(moved_pins.items()):
        connections.append((pin_key[0], pin_key[1], net))
    for gate, pin, was, net in gate_moves:
        connections.append((gate, pin, net))
    for spare in new_spares:
        for pin in spare["inputs"]:
            connections.append((spare["instance"], pin, spare["tie"]))
        for pin in spare["outputs"]:
            connections.append((spare["instance"], pin, "-"))
    with open(args.tcl, "w") as handle:
        handle.write(f"# Change of {args.old} to the function of {args.new} on spare cells, written by flow/logic_diff.py\n")
        handle.write("set eco_connections {\n")
        for instance, pin, net in connections:
            handle.write(f"    {{{{{instance}}} {pin} {{{net}}}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_nets {\n")
        for gate in patch_gates:
            handle.write(f"    {{{gate['output']}}}\n")
        handle.write("}\n")
        handle.write("set eco_flops {\n")
        for flop in pairs:
            handle.write(f"    {{{flop}}}\n")
        handle.write("}\n")
        handle.write("set eco_new_spares {\n")
        for spare in new_spares:
            handle.write(f"    {{{spare['instance']}}}\n")
        handle.write("}\n")

    # Write the used-spare and new-spare lists
    def handoff_type(name):
        spare_type = spare_name.match(name).group(2) if spare_name.match(name) else "icg"
        return HANDOFF_TYPES.get(spare_type, spare_type)
    with open(args.used_csv, "w") as handle:
        handle.write("instance,cell,type,pin,net\n")
        for gate in patch_gates:
            cell = old.netlist.cells[gate["instance"]][0]
            for pin, net in resolved[gate["instance"]].items():
                handle.write(f"{gate['instance']},{cell},{handoff_type(gate['instance'])},{pin},{net}\n")
            handle.write(f"{gate['instance']},{cell},{handoff_type(gate['instance'])},Y,{gate['output']}\n")
        for flop in pairs:
            cell, pins = old.netlist.cells[flop]
            for pin in sorted(pins):
                net = moved_pins.get((flop, pin), pins[pin][0])
                handle.write(f"{flop},{cell},{handoff_type(flop)},{pin},{net}\n")
        for gate, pin_name, was, high in gate_moves:
            cell, pins = old.netlist.cells[gate]
            for pin in sorted(pins):
                net = high if pin == pin_name else pins[pin][0]
                handle.write(f"{gate},{cell},icg,{pin},{net}\n")
    with open(args.new_csv, "w") as handle:
        handle.write("instance,cell,type,pin,net\n")
        for spare in new_spares:
            for pin in spare["inputs"]:
                handle.write(f"{spare['instance']},{spare['cell']},{spare['cell'].split('_')[0].lower()},{pin},{spare['tie']}\n")

    result = {"old": args.old, "new": args.new, "width": WIDTH, "differing": differing, "rounds": rounds, "moves": moves,
              "pairs": pairs, "gates": [{key: value for key, value in gate.items() if key != "input_list"} for gate in patch_gates],
              "clock_gates": gate_moves, "new_spares": new_spares, "seconds": round(time.time() - start, 1)}
    with open(args.out, "w") as handle:
        json.dump(result, handle, indent=1)
    log(f"{len(differing)} points differed, {rounds} rounds, {len(patch_gates)} spare gates used "
        f"({len(buffers)} buffers), {len(used_flops)} spare flops, {len(gate_moves)} clock gates opened, "
        f"{len(new_spares)} new spares, {len(moved_pins)} pins moved, in {result['seconds']} s")


if __name__ == "__main__":
    main()
