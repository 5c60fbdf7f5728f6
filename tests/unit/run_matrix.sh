#!/bin/sh
# Matrix lookup unit test
# Usage: tests/unit/run_matrix.sh [matrices.hex]
set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
matrices=${1:-$root/tests/cases/matrices.hex}
build=${UNIT_BUILD:-$root/build/unit/matrix}

# build the test
echo "building the matrix lookup test in $build"
mkdir -p "$build"
verilator --binary --timing -Wall -Wno-DECLFILENAME -Wno-UNUSEDSIGNAL --top-module iqt_pass_matrix_tb \
    -Mdir "$build" "$root/tests/unit/iqt_pass_matrix_tb.sv" "$root/rtl/iqt_pass_matrix.v" \
    > "$build/build.log" 2>&1 || { tail -20 "$build/build.log"; echo "run_matrix: FAIL: build"; exit 1; }

# run it and require the pass line as well as a zero exit
echo "running on $matrices"
status=0
"$build/Viqt_pass_matrix_tb" +matrices="$matrices" > "$build/run.log" 2>&1 || status=$?
grep -v '^- ' "$build/run.log"
if [ "$status" -ne 0 ] || grep -q "FAIL" "$build/run.log" || ! grep -q "iqt_pass_matrix_tb: PASS" "$build/run.log"; then
    echo "run_matrix: FAIL (exit $status)"
    exit 1
fi
echo "run_matrix: PASS"
