#!/bin/bash
# Scan shift simulation through every chain
# Usage: scripts/scan_shift.sh [NETLIST] [BUILD_FOLDER]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
netlist=$(realpath "${1:-$root/build/flow/placed/iqt.placed.v}")
build=${2:-$root/build/checks/scan}
chains=8
threads=${FLOW_THREADS:-4}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

fail() {
    echo "scan_shift: FAIL: $*"
    exit 1
}

[ -f "$netlist" ] || fail "no netlist $netlist"
for tool in tclsh yosys verilator; do
    command -v $tool > /dev/null || fail "$tool is not installed"
done
mkdir -p "$build"
echo "scan_shift: netlist $netlist"

# Trace the chains in the netlist
tclsh "$root/scripts/scan_chains.tcl" "$netlist" $chains "$build/chains.txt" || fail "chains do not trace"
plusargs=()
while read -r chain length inversion; do
    plusargs+=("+length$chain=$length" "+inversion$chain=$inversion")
done < "$build/chains.txt"
[ ${#plusargs[@]} -eq $((2 * chains)) ] || fail "$build/chains.txt does not give $chains chains"

# Write cell models from the slow-corner Liberty views
# The kit's own Verilog models hold their flops in UDP tables, which Verilator
# evaluates without a nonblocking update, so that a chain shifts through in one edge.
if [ ! -s "$build/cells.v" ]; then
    echo "scan_shift: writing cell models from Liberty"
    mkdir -p "$build/lib"
    reads=""
    for vt in LVT RVT SLVT; do
        for group in AO INVBUF OA SIMPLE; do
            zcat "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz > "$build/lib/${group}_${vt}.lib"
        done
        cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$build/lib/SEQ_${vt}.lib"
    done
    for lib in "$build"/lib/*.lib; do
        reads+="read_liberty -ignore_miss_func -ignore_miss_dir $lib; "
    done
    TMPDIR=/tmp yosys -q -p "$reads write_verilog -noattr $build/cells.v.new" > "$build/cells.log" 2>&1 \
        || { tail -20 "$build/cells.log"; fail "cell models"; }
    mv "$build/cells.v.new" "$build/cells.v"
fi

# Build the test with the netlist, the cells and the SRAM stand-ins
echo "scan_shift: building the test in $build"
verilator --binary --timing -j "$threads" --top-module iqt_scan_tb -Mdir "$build/obj" \
    -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN --x-initial unique --x-assign unique \
    "$root/tests/scan/iqt_scan_tb.sv" "$root/tests/scan/iqt_scan_cells.v" "$build/cells.v" \
    "$root/tests/scan/iqt_scan_macros.v" "$netlist" > "$build/build.log" 2>&1 \
    || { tail -20 "$build/build.log"; fail "build"; }

# Shift from a random start state and require the pass line
echo "scan_shift: shifting"
status=0
"$build/obj/Viqt_scan_tb" +verilator+rand+reset+2 "${plusargs[@]}" > "$build/run.log" 2>&1 || status=$?
grep -E '^(scan_shift|SCAN)' "$build/run.log" || true
if [ $status -ne 0 ] || ! grep -q '^SCAN PASS' "$build/run.log"; then
    fail "simulation (exit $status), see $build/run.log"
fi
echo "scan_shift: PASS"
