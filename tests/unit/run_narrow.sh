#!/bin/sh
# Narrow TU test of both passes
# Usage: tests/unit/run_narrow.sh [SEED...]
# NARROW_STREAMS lists stream kinds to run as well (default 2 3 5), each of
# which must reach 0.70 samples a cycle with read-modify-writes of NARROW_RMW
# cycles (default 2).
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/unit/narrow}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# list the passes, the kit's clock gate and the test
{
    for module in clock_gate pass_clip pass_matrix pass_lane pass_window pass_loader pass_output pass; do
        echo "$root/rtl/iqt_$module.v"
    done
    echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$root/tests/unit/iqt_pass_narrow_tb.sv"
} > "$build/files.f"

# run each seed; odd seeds run at bit depth 10, seeds 2 and 3 mod 4 with CSign -1
failed=0
for seed in ${*:-1 2 3 4}; do
    echo "running seed $seed"
    status=0
    SIMULATE_THREADS=${SIMULATE_THREADS:-2} "$root/tools/simulate.sh" "$build/files.f" iqt_pass_narrow_tb "$seed" \
        "$build/seed$seed.log" +seed="$seed" +matrices="$root/tests/cases/matrices.hex" || status=$?
    grep -E "narrow TU test|unit [0-9]+ done|partial writes|iqt_pass_narrow_tb|differ|rror" "$build/seed$seed.log" \
        | grep -v "0 samples differ" | head -30
    if [ "$status" -ne 0 ] || ! grep -q "iqt_pass_narrow_tb: PASS" "$build/seed$seed.log"; then
        echo "run_narrow: seed $seed FAIL (exit $status), see $build/seed$seed.log"
        failed=1
    fi
done
# run the streams of narrow chroma
for stream in ${NARROW_STREAMS-2 3 5}; do
    echo "running stream $stream"
    status=0
    SIMULATE_THREADS=${SIMULATE_THREADS:-2} "$root/tools/simulate.sh" "$build/files.f" iqt_pass_narrow_tb 1 \
        "$build/stream$stream.log" +seed=1 +units=4 +stream="$stream" +rmw="${NARROW_RMW:-2}" \
        +matrices="$root/tests/cases/matrices.hex" || status=$?
    grep -E "samples in|worst|iqt_pass_narrow_tb" "$build/stream$stream.log"
    if [ "$status" -ne 0 ] || ! grep -q "iqt_pass_narrow_tb: PASS" "$build/stream$stream.log"; then
        echo "run_narrow: stream $stream FAIL (exit $status), see $build/stream$stream.log"
        failed=1
    fi
done
[ $failed -eq 0 ] || { echo "run_narrow: FAIL"; exit 1; }
echo "run_narrow: PASS"
