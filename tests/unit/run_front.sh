#!/bin/bash
# Dequantizer and coefficient buffer unit test
# Usage: tests/unit/run_front.sh [BUILD_FOLDER]
set -uo pipefail
root=$(cd "$(dirname "$0")/../.." && pwd)
build=$(realpath -m "${1:-$root/build/unit/front}")
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
mkdir -p "$build"

# List the two units, their SRAM and gate wrappers, the models and the test
{
    for file in iqt_clock_gate iqt_sram_256x64 iqt_sram_64x28 iqt_sram_2p_128x64 iqt_dequant iqt_coefbuf; do
        echo "$root/rtl/$file.v"
    done
    ls "$root"/tb/models/*.v
    for library in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
        echo "-v $cells/asap7sc7p5t_$library.v"
    done
    echo "$root/tests/unit/iqt_front_tb.sv"
} > "$build/files.f"

# Run seeds with scaling lists on and off at both bit depths
status=0
for setting in "1 1 1" "2 0 1" "3 1 0" "4 0 0"; do
    read -r seed scaling depth <<< "$setting"
    vectors=$build/seed$seed
    python3 "$root/tests/unit/front_vectors.py" "$vectors" "$seed" "$scaling" "$depth" || { echo "run_front: FAIL: vectors"; exit 1; }
    read -r beats tus < "$vectors/counts.txt"
    log=$build/seed$seed.log
    "$root/tools/simulate.sh" "$build/files.f" iqt_front_tb "$seed" "$log" \
        +dir="$vectors" +scaling="$scaling" +bd10="$depth" +beats="$beats" +tus="$tus"
    result=$?
    grep "iqt_front_tb:" "$log" | tail -3
    if [ $result -ne 0 ] || ! grep -q "iqt_front_tb: PASS" "$log"; then
        echo "run_front: seed $seed FAIL (exit $result), see $log"
        status=1
    fi
done
[ $status -eq 0 ] && echo "run_front: PASS" || echo "run_front: FAIL"
exit $status
