#!/bin/bash
# Throughput of a case set's workload stream
# Usage: scripts/throughput.sh [--set NAME] [--cases DIR] [--floor X] [--unit-cycles N] [--out DIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
case_set=throughput-2.1
cases=""
floor=0.70
unit_cycles=""
out=""
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "throughput: FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --set) case_set=${2:?--set needs a case set}; shift 2 ;;
        --cases) cases=${2:?--cases needs a folder}; shift 2 ;;
        --floor) floor=${2:?--floor needs a figure}; shift 2 ;;
        --unit-cycles) unit_cycles=${2:?--unit-cycles needs a count}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[[ $floor =~ ^[0-9]+(\.[0-9]+)?$ ]] || fail "floor $floor is not a number"
[[ -z $unit_cycles || $unit_cycles =~ ^[1-9][0-9]*$ ]] || fail "unit cycles $unit_cycles is not a count"
out=$(realpath -m "${out:-$root/build/checks/$case_set}")
mkdir -p "$out"
rm -rf "${out:?}/cases" "$out"/{generate.log,segments.txt,files.f,run.log}

# Write the stream from the generator, or take a given folder as it is
names=$out/segments.txt
if [ -z "$cases" ]; then
    cases=$out/cases
    echo "throughput: writing case set $case_set into $cases"
    python3 "$root/model/gen_cases.py" --set "$case_set" --out "$cases" workload > "$out/generate.log" 2>&1 \
        || { tail -5 "$out/generate.log"; fail "the generator stopped, see $out/generate.log"; }
    sed -n 's/^    segment \([0-9]*\): \([^;]*\);.*/\1 \2/p' "$out/generate.log" > "$names"
    [ -s "$names" ] || fail "the generator named no segment, see $out/generate.log"
    committed=$root/tests/cases/$case_set
    [ "$case_set" = 2.1 ] && committed=$root/tests/cases
    for file in workload.coef.hex workload.req.hex workload.res.hex; do
        if ! cmp -s "$cases/$file" "$committed/$file"; then
            echo "throughput: note: the stream differs from the committed one in ${committed#$root/}"
            break
        fi
    done
else
    cases=$(realpath -e "$cases" 2> /dev/null) || fail "no case folder $cases"
    : > "$names"
fi
[ -f "$cases/workload.coef.hex" ] || fail "no workload case in $cases"

# List the RTL, the SRAM models, the kit's clock gate and the testbench
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" \
    | sed "s#^#$root/#" > "$out/files.f" || fail "cannot read design.json"
ls "$root"/tb/models/*.v >> "$out/files.f"
for group in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
    echo "-v $cell_models/asap7sc7p5t_$group.v" >> "$out/files.f"
done
echo "$root/tb/iqt_tb.sv" >> "$out/files.f"
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json") \
    || fail "no clock period in design.json"

# Run the testbench's workload run on the stream, from zero as in the sign-off bench
echo "throughput: simulating the workload run of $cases at $period ns"
started=$SECONDS
status=0
(cd "$out" && SIMULATE_THREADS=${SIMULATE_THREADS:-2} SIMULATE_START=zero "$root/tools/simulate.sh" "$out/files.f" iqt_tb 1 \
    "$out/run.log" +test=workload "+cases=$cases" "+period_ns=$period") || status=$?
echo "throughput: simulated in $((SECONDS - started)) s, exit $status"

# Read every segment's figure and the worst one, and hold them to the floor and the cycles a unit
python3 - "$out/run.log" "$names" "$floor" "$status" "$unit_cycles" <<'PYTHON'
import re
import sys

log_path, names_path, floor, status = sys.argv[1], sys.argv[2], float(sys.argv[3]), int(sys.argv[4])
unit_limit = int(sys.argv[5]) if sys.argv[5] else None
lines = open(log_path, errors="replace").read().splitlines()
names = dict(line.split(" ", 1) for line in open(names_path).read().splitlines())
problems = []

# count the segments that the bench loaded
loaded = [re.match(r"case workload: \d+ coefficient beats, \d+ units in (\d+) segments", line) for line in lines]
loaded = [int(match.group(1)) for match in loaded if match]
if len(loaded) != 1:
    problems.append("no line of the loaded case")
expected = loaded[0] if len(loaded) == 1 else 0
if names and len(names) != expected:
    problems.append(f"the generator named {len(names)} segments, the bench loaded {expected}")

# parse each segment line strictly
pattern = re.compile(r"segment (\d+): (\d+) units of (\d+x\d+) TUs, (\d+) samples in (\d+) cycles, "
                     r"(\d+\.\d{6}) samples per cycle$")
segments = []
for line in lines:
    if not line.startswith("segment "):
        continue
    match = pattern.match(line)
    if not match:
        problems.append(f"unparsed line: {line}")
        continue
    segments.append(match.groups())
if [int(segment[0]) for segment in segments] != list(range(expected)):
    problems.append(f"{len(segments)} segment lines for {expected} segments")

figures = [line.split()[-1] for line in lines if line.startswith("FIGURE worst_samples_per_cycle ")]
if len(figures) != 1 or not re.fullmatch(r"\d+\.\d{6}", figures[0]):
    problems.append("no single FIGURE worst_samples_per_cycle line")
if status != 0:
    problems.append(f"simulator exit {status}")

# The testbench fails every segment below its own floor of 0.70. Judge those
# against the floor given here, and fail on anything else that it reports.
misses = [line for line in lines if re.fullmatch(r"BENCH FAIL cycle \d+: segment \d+: \d+\.\d{6} samples per cycle, "
                                                 r"below the floor of \d+\.\d+", line)]
failures = [line for line in lines if line.startswith("BENCH FAIL") and line not in misses]
if misses and failures == [f"BENCH FAIL {len(misses)} errors"]:
    failures = []
if not any(line.startswith("BENCH PASS") for line in lines) and (failures or not misses):
    problems.append("no BENCH PASS")
problems += failures[:4]

# print the table and the verdict; a unit's cycles are the segment's cycles
# over its fill periods, which number its units less two
print(f"{'segment':>7}  {'configuration':40s} {'samples':>8} {'cycles':>8} {'per cycle':>10} {'a unit':>8}")
for index, units, shape, samples, cycles, rate in segments:
    name = names.get(index, f"{units} units of {shape} TUs")
    per_unit = int(cycles) / (int(units) - 2)
    marks = []
    if float(rate) < floor:
        marks.append("below the floor")
    if unit_limit and per_unit > unit_limit:
        marks.append(f"over {unit_limit:,d} cycles a unit")
        problems.append(f"segment {index} takes {per_unit:,.1f} cycles a unit, over {unit_limit:,d}")
    mark = "".join(f"  {text}" for text in marks)
    print(f"{index:>7}  {name:40s} {int(samples):8,d} {int(cycles):8,d} {rate:>10} {per_unit:8,.1f}{mark}")
if not segments:
    problems.append("no segment figures")
else:
    worst = min(segments, key=lambda segment: float(segment[5]))
    if figures and figures[0] != worst[5]:
        problems.append(f"FIGURE {figures[0]} is not the lowest segment, {worst[5]}")
    if float(worst[5]) < floor:
        problems.append(f"segment {worst[0]} at {worst[5]} samples a cycle is below {floor:.2f}")
if problems:
    for problem in problems:
        print(f"throughput: {problem}")
    print(f"throughput: FAIL, see {log_path}")
    sys.exit(1)
print(f"throughput: PASS, worst segment {worst[0]} at {worst[5]} samples a cycle, floor {floor:.2f}")
if unit_limit:
    slowest = max(segments, key=lambda segment: int(segment[4]) / (int(segment[1]) - 2))
    print(f"throughput: PASS, slowest segment {slowest[0]} at {int(slowest[4]) / (int(slowest[1]) - 2):,.1f} cycles "
          f"a unit, limit {unit_limit:,d}")
PYTHON
