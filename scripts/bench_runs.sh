#!/bin/bash
# Bench runs of one case folder
# Usage: scripts/bench_runs.sh --design FILE --cases DIR [--out DIR] [--threads N]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
design=""
cases=""
out=""
threads=4
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "bench_runs: FAIL: $*"
    exit 1
}

while [ $# -gt 0 ]; do
    case $1 in
        --design) design=${2:?--design needs a file}; shift 2 ;;
        --cases) cases=${2:?--cases needs a folder}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --threads) threads=${2:?--threads needs a number}; shift 2 ;;
        *) fail "unknown argument $1" ;;
    esac
done
[ -f "$design" ] || fail "no design description ${design:-given}"
design_root=$(cd "$(dirname "$design")" && pwd)
[ -d "$cases" ] || fail "no case folder ${cases:-given}"
out=$(realpath -m "${out:-$root/build/bench_runs}")
mkdir -p "$out"

# Take the runs whose case folder is this one. Paths in plusargs count from the project's root,
# where sign-off runs the bench.
python3 - "$design" "$root" "$(realpath -e "$cases")" > "$out/runs.txt" <<'PYTHON' || fail "cannot read the bench runs of $design"
import json, os, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split()
    folders = [word.split("=", 1)[1] for word in words if word.startswith("+cases=")]
    if folders and os.path.realpath(os.path.join(sys.argv[2], folders[0])) == sys.argv[3]:
        name = ",".join(word.lstrip("+") for word in words if not word.startswith("+cases="))
        print(name, plusargs, f"+period_ns={period}")
PYTHON
[ -s "$out/runs.txt" ] || fail "no bench run of $design reads $cases"

# List the design's RTL, the bench and its models, and the kit's clock gate
python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design" \
    | sed "s#^#$design_root/#" > "$out/files.f" || fail "cannot list the RTL of $design"
while read -r file; do
    [ -f "$file" ] || fail "missing $file"
done < "$out/files.f"
ls "$root"/tb/models/*.v >> "$out/files.f"
for cells in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
    echo "-v $cell_models/asap7sc7p5t_$cells.v" >> "$out/files.f"
done
echo "$root/tb/iqt_tb.sv" >> "$out/files.f"
if [ -f "$design_root/tb/iqt_tb.sv" ] && ! cmp -s "$design_root/tb/iqt_tb.sv" "$root/tb/iqt_tb.sv"; then
    echo "bench_runs: note: $design_root/tb/iqt_tb.sv differs from the bench used here"
fi
echo "bench_runs: $(wc -l < "$out/runs.txt") runs of $design on $cases, from unknown registers"

# Run each from the project's root and read the bench's verdict
failed=0
count=0
while read -r name args; do
    count=$((count + 1))
    log=$out/${name//[=,]/_}.log
    started=$SECONDS
    # shellcheck disable=SC2086
    (cd "$root" && SIMULATE_THREADS=$threads tools/simulate.sh "$out/files.f" iqt_tb 1 "$log" $args)
    status=$?
    cycles=$(sed -n 's/^FIGURE cycles \([0-9]*\).*/\1/p' "$log" | tail -1)
    verdict=PASS
    if [ $status -ne 0 ]; then
        verdict="FAIL (simulator exit $status)"
    elif grep -q '^BENCH FAIL' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        verdict="FAIL (no BENCH PASS)"
    fi
    printf 'bench_runs: %-22s %7s cycles, %3d s: %s\n' "$name" "${cycles:-?}" $((SECONDS - started)) "$verdict"
    if [ "$verdict" != PASS ]; then
        grep -m 4 -E '^BENCH FAIL|rror' "$log" | sed 's/^/    /'
        echo "    see $log"
        failed=$((failed + 1))
    fi
done < "$out/runs.txt"

[ $failed -eq 0 ] || fail "$failed of $count runs failed"
echo "bench_runs: PASS, $count of $count runs"
