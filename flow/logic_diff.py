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

def random_vector(key):
    digest = b""
    counter = 0
    while len(digest) * 8 < WIDTH:
        digest += hashlib.blake2b(f"{key}:{counter}".encode(), digest_size=64).digest()
        counter += 1
    return int.from_bytes(digest[: WIDTH // 8], "little")


class Model:
    def __init__(self, netlist, library, held):
        self.netlist = netlist
        self.library = library
        self.driver = {}
        self.loads = {}
        self.gates = []
        self.points = {}
        self.pins = {}
        self.free = {}
        for port in netlist.inputs:
            self.free[port] = MASK if held.get(port) == 1 else 0 if port in held else random_vector(f"port:{port}")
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
            register = re.sub(r"\$_[A-Z0-9_]+_$", "", name)
            for pin, nets in pins.items():
                for bit, net in enumerate(reversed(nets)):
                    key = f"{register}/{pin}" if len(nets) == 1 else f"{register}/{pin}[{bit}]"
                    if pin in cell["outputs"]:
                        state = random_vector(f"state:{key}")
                        self.free[net] = (state ^ MASK) if pin in ("QN",) else state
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


if __name__ == "__main__":
    main()
