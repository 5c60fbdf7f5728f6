#!/bin/sh
# Residual bank and retire unit test
# Usage: tests/unit/run_back.sh [SEED] [BUILD_DIR]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
seed=${1:-1}
build=${2:-$root/build/unit/back}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

# list the units, their macro model and the kit's clock gate
mkdir -p "$build"
{
    for file in iqt_clock_gate iqt_sram_256x64 iqt_resbank iqt_retire; do
        echo "$root/rtl/$file.v"
    done
    echo "$root/tb/models/fakeram_256x64.v"
    echo "-v $cells/asap7sc7p5t_SEQ_RVT_TT_220101.v"
    echo "-v $cells/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
    echo "$root/tests/unit/iqt_back_tb.sv"
} > "$build/files.f"

# run it and require the pass line as well as a zero exit
echo "running the residual bank and retire test, seed $seed, in $build"
status=0
SIMULATE_THREADS=${SIMULATE_THREADS:-2} SIMULATE_START=zero "$root/tools/simulate.sh" "$build/files.f" iqt_back_tb "$seed" \
    "$build/run.$seed.log" +seed="$seed" || status=$?
grep "iqt_back_tb\|Assertion\|assert\|rror" "$build/run.$seed.log" | head -40
if [ "$status" -ne 0 ] || grep -q "FAIL" "$build/run.$seed.log" || ! grep -q "iqt_back_tb: PASS" "$build/run.$seed.log"; then
    echo "run_back: FAIL (exit $status)"
    exit 1
fi
echo "run_back: PASS"
