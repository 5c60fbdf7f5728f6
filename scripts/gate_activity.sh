#!/bin/bash
# Clock gate activity over the workload run
# Usage: scripts/gate_activity.sh [--rtl DIR] [--netlist FILE] [--out DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
netlist=$root/build/flow/synth/iqt.synth.v
out=$root/build/checks/activity
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "gate_activity: FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_root=${2:?--rtl needs a folder}; shift 2 ;;
        --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        -h|--help) sed -n 3p "$0"; exit 0 ;;
        *) fail "unknown argument $1" ;;
    esac
done

out=$(realpath -m "$out")
netlist=$(realpath -m "$netlist")
mkdir -p "$out"
rm -f "$out"/{run.log,gates.txt,gate_activity.txt,gate_duty.txt}

rtl_root=$(realpath -e "$rtl_root" 2> /dev/null) || fail "no RTL folder $rtl_root"
[ -f "$rtl_root/design.json" ] || fail "no design.json in $rtl_root"

# Read the workload run, the bench's first run, and the clock period from the design description
python3 - "$rtl_root/design.json" > "$out/run.txt" <<'PYTHON' || fail "cannot read the bench runs of design.json"
import json, sys
design = json.load(open(sys.argv[1]))
print(design["bench"]["plusargs"][0], f"+period_ns={design['clocks'][0]['period_ns']}")
PYTHON
read -r -a run_args < "$out/run.txt"
[[ " ${run_args[*]} " == *" +test=workload "* ]] || fail "the bench's first run is ${run_args[*]}, not the workload run"

# List the RTL, the macro models, the kit's cells, the bench and the monitor
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$rtl_root/design.json" \
    | sed "s#^#$rtl_root/#" > "$out/files.f" || fail "cannot list the RTL"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$out/files.f"
ls "$root"/tb/models/*.v >> "$out/files.f"
for cells in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
    echo "-v $cell_models/asap7sc7p5t_$cells.v" >> "$out/files.f"
done
echo "$root/tb/iqt_tb.sv" >> "$out/files.f"
echo "$root/tests/activity/iqt_gate_activity.sv" >> "$out/files.f"

# Simulate the workload run from zero, as the sign-off bench starts
echo "gate_activity: simulating ${run_args[*]} on the RTL in $rtl_root, with a monitor in every clock gate"
started=$SECONDS
status=0
(cd "$root" && SIMULATE_THREADS=${ACTIVITY_THREADS:-4} SIMULATE_START=zero "$root/tools/simulate.sh" "$out/files.f" iqt_tb 1 "$out/run.log" \
    "${run_args[@]}" "+cases=$root/tests/cases") || status=$?
echo "gate_activity: simulated in $((SECONDS - started)) s, exit $status"
grep -E '^(FIGURE|BENCH)' "$out/run.log"
if [ $status -ne 0 ] || ! grep -q '^BENCH PASS' "$out/run.log" || grep -q '^BENCH FAIL' "$out/run.log"; then
    grep -m 5 -E 'BENCH FAIL|rror' "$out/run.log"
    fail "the workload run failed, see $out/run.log"
fi
cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\).*/\1/p' "$out/run.log" | tail -1)

# Collect one line a gate: path, edges with the enable high, the same out of reset, all edges
sed -n 's/^gate_activity: iqt_tb\.dut\.//p' "$out/run.log" | sort > "$out/gates.txt"
gates=$(wc -l < "$out/gates.txt")
[ "$gates" -gt 0 ] || fail "no clock gate reported its activity, see $out/run.log"
echo "gate_activity: $gates clock gates over $cycles bench cycles"

# Write one line a gate with its share of the edges
{
    echo "# clock gate activity over the whole workload run, $cycles bench cycles"
    echo "# gate, edges with the enable high, of them out of reset, all edges, share of edges with the enable high"
    awk '{ printf "%s %d %d %d %.2f%%\n", $1, $2, $3, $4, 100.0 * $2 / $4 }' "$out/gates.txt"
} > "$out/gate_activity.txt"

# Take the synthesized netlist only when it was made from this RTL
[ -f "$netlist" ] || fail "no netlist $netlist (make flow-synth writes it)"
inputs=$(dirname "$netlist")/inputs.sha256
if [ -f "$inputs" ]; then
    (cd "$rtl_root" && grep ' rtl/' "$inputs" | sha256sum --check --quiet > /dev/null 2>&1) \
        || fail "$netlist was synthesized from other RTL, run make flow-synth"
else
    echo "gate_activity: note: no record of the RTL that $netlist was synthesized from"
fi

# Count the flops behind each gate and sum up by register group
python3 - "$out/gates.txt" "$netlist" "$out/gate_duty.txt" "$cycles" <<'PYTHON' || fail "cannot write the summary"
import re, sys
from collections import defaultdict

gates_file, netlist_file, summary_file, cycles = sys.argv[1:]

gates = {}
for line in open(gates_file):
    path, enabled, running, edges = line.split()
    gates[path] = (int(enabled), int(running), int(edges))

# Read every instance of the netlist: its cell and the nets on its pins
instance_pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
text = open(netlist_file).read()
top = re.search(r"\bmodule\s+iqt\s*\(", text)
if not top:
    sys.exit(f"gate_activity: no module iqt in {netlist_file}")
module = text[top.start():]
drivers = {}
loads = defaultdict(list)
cells = {}
for match in instance_pattern.finditer(module):
    cell, name = match.group(1), match.group(2).lstrip("\\")
    if cell in ("module", "input", "output", "wire", "assign"):
        continue
    pins = dict(pin_pattern.findall(match.group(3)))
    cells[name] = (cell, pins)
    for pin, net in pins.items():
        loads[net].append((name, pin))

def is_flop(cell):
    return cell.startswith(("DFF", "SDF", "ASYNC_DFF"))

def is_buffer(cell):
    return cell.startswith(("BUF", "HB", "INV"))

# Count the flops and macros on a gate's clock, through buffers, and keep other gates apart
def clocked(net, seen):
    flops = 0
    macros = 0
    for name, pin in loads.get(net, []):
        cell, pins = cells[name]
        if is_flop(cell) and pin == "CLK":
            flops += 1
        elif cell.startswith("fake") and pin.lower().endswith("clk"):
            macros += 1
        elif is_buffer(cell) and pin == "A" and name not in seen:
            seen.add(name)
            more = clocked(pins["Y"], seen)
            flops += more[0]
            macros += more[1]
    return flops, macros

behind = {}
for name, (cell, pins) in cells.items():
    if cell.startswith("ICG") and name.endswith(".u_cell"):
        behind[name[: -len(".u_cell")]] = clocked(pins["GCLK"], set())
all_flops = sum(1 for cell, pins in cells.values() if is_flop(cell))

missing = sorted(set(gates) - set(behind))
extra = sorted(set(behind) - set(gates))
if missing or extra:
    print(f"gate_activity: {len(missing)} simulated gates not in the netlist, {len(extra)} netlist gates not simulated")
    for path in (missing + extra)[:5]:
        print(f"    {path}")
    sys.exit(1)

# Group the gates by the register group that they clock, with generate indices collapsed
groups = defaultdict(list)
for path in gates:
    groups[re.sub(r"\[\d+\]", "[*]", path)].append(path)

def share(path, column=0):
    return 100.0 * gates[path][column] / gates[path][2]

rows = []
for group, members in groups.items():
    flops = sum(behind[path][0] for path in members)
    macros = sum(behind[path][1] for path in members)
    mean = sum(share(path) for path in members) / len(members)
    running = sum(share(path, 1) for path in members) / len(members)
    low = min(share(path) for path in members)
    high = max(share(path) for path in members)
    weighted = sum(share(path) * behind[path][0] for path in members) / flops if flops else mean
    register = group.rsplit(".", 1)[-1].startswith("u_gate_")
    rows.append((not register, group, len(members), flops, macros, mean, running, low, high, weighted))
rows.sort(key=lambda row: (row[0], row[1]))

register_rows = [row for row in rows if not row[0]]
gated_flops = sum(row[3] for row in register_rows)
flop_share = sum(row[9] * row[3] for row in register_rows) / gated_flops if gated_flops else 0.0
width = max(len(row[1]) for row in rows)
with open(summary_file, "w") as summary:
    edges = sorted({gates[path][2] for path in gates})
    summary.write(f"Clock gate duty over the whole workload run (+test=workload), {cycles} bench cycles, reset included,\n")
    summary.write(f"{' or '.join(str(count) for count in edges)} rising edges of clk at every gate\n")
    summary.write("Flops and SRAM clock pins (ram pins) behind each gate are counted in the synthesized netlist.\n")
    summary.write("Share: edges of clk with the gate's enable high over all edges of clk, the mean over the group's gates,\n")
    summary.write("the same with only the edges out of the internal reset counted as enabled (out), and the lowest and highest gate.\n\n")
    header = f"{'group':<{width}}  {'gates':>5}  {'flops':>5}  {'ram pins':>8}  {'mean %':>6}  {'out %':>6}  {'min %':>6}  {'max %':>6}\n"
    summary.write(header)
    summary.write("-" * (len(header) - 1) + "\n")
    for row in rows:
        _, group, count, flops, macros, mean, running, low, high, _ = row
        summary.write(f"{group:<{width}}  {count:>5}  {flops:>5}  {macros:>8}  {mean:>6.2f}  {running:>6.2f}  {low:>6.2f}  {high:>6.2f}\n")
    summary.write("\n")
    summary.write(f"register gates {sum(row[2] for row in register_rows)}, flops behind them {gated_flops} of {all_flops}, "
                  f"flops free-running {all_flops - gated_flops}\n")
    summary.write(f"gated flops clocked, weighted by flops: {flop_share:.2f}% of the edges\n")
    summary.write(f"SRAM gates {sum(row[2] for row in rows if row[0])}, SRAM clock pins behind them {sum(row[4] for row in rows if row[0])}\n")
print(f"gate_activity: {len(gates)} gates in {len(groups)} groups, {gated_flops} of {all_flops} flops behind register gates")
PYTHON

cat "$out/gate_duty.txt"
echo "gate_activity: gates in $out/gate_activity.txt, summary in $out/gate_duty.txt"
echo "gate_activity: PASS"
