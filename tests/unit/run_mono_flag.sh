#!/bin/bash
# 4:0:0 flag timing in the 4:0:0 reset run
# Usage: tests/unit/run_mono_flag.sh [BUILD_FOLDER]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/mono_flag}")
simulate=${SIMULATE:-$root/tools/simulate.sh}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
[ -x "$simulate" ] || { echo "run_mono_flag: FAIL: no simulation script $simulate"; exit 1; }
mkdir -p "$build"

# List the RTL, the testbench with its models and the probe
{
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$root/design.json" | sed "s#^#$root/#"
    ls "$root"/tb/models/*.v
    for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
        echo "-v $cells/asap7sc7p5t_$library.v"
    done
    echo "$root/tb/iqt_tb.sv"
    echo "$root/tests/unit/iqt_mono_flag_probe.sv"
} > "$build/files.f"

# Run the testbench's reset run on the 4:0:0 cases with the probe beside it
echo "running the 4:0:0 flag probe on the reset run of tests/cases/mono, in $build"
log=$build/run.log
status=0
(cd "$root" && SIMULATE_THREADS=${SIMULATE_THREADS:-2} "$simulate" "$build/files.f" iqt_tb,iqt_mono_flag_probe 12 "$log" \
    +test=reset +seed=12 +cases=tests/cases/mono +period_ns=0.943) || status=$?
grep -E '^mono_flag|^BENCH' "$log"
if [ "$status" -ne 0 ] || ! grep -q '^BENCH PASS' "$log" || ! grep -q '^mono_flag: PASS' "$log"; then
    echo "run_mono_flag: FAIL (exit $status), see $log"
    exit 1
fi
echo "run_mono_flag: PASS"
