#!/bin/bash
# Four-state check that no control output is unknown after reset
# Usage: scripts/xcheck.sh [CASE] [BUILD_FOLDER]
# XCHECK_RTL=DIR takes the RTL that DIR/design.json lists rather than this checkout's.
# XCHECK_NETLIST=FILE simulates that flat netlist of iqt instead, with the kit's cell models and scan_in held at 0.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
case_name=${1:-codedgroups}
build=$(realpath -m "${2:-$root/build/checks/xcheck}")
seed=${XCHECK_SEED:-1}
rtl_root=$(realpath -m "${XCHECK_RTL:-$root}")
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
netlist=${XCHECK_NETLIST:-}

fail() {
    echo "xcheck: FAIL: $*"
    exit 1
}

[ -f "$root/tests/cases/$case_name.coef.hex" ] || fail "no case $case_name in tests/cases"
mkdir -p "$build"

if [ -z "$netlist" ]; then
    # List the RTL, the SRAM models, the kit's clock gate and the fixture
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$rtl_root/design.json" \
        | sed "s#^#$rtl_root/#" > "$build/files.f" || fail "cannot read the design description in $rtl_root"
    ls "$root"/tb/models/*.v >> "$build/files.f"
    for cells in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
        echo "-v $cell_models/asap7sc7p5t_$cells.v" >> "$build/files.f"
    done
    echo "$root/tests/xcheck/iqt_xcheck_tb.sv" >> "$build/files.f"
    echo "$root/tests/xcheck/iqt_gate_enable_check.sv" >> "$build/files.f"
    echo "xcheck: $(wc -l < "$build/files.f") files, RTL in $rtl_root, case $case_name, seed $seed"
else
    [ -f "$netlist" ] || fail "no netlist $netlist"
    netlist=$(realpath -e "$netlist")
    echo "xcheck: netlist $netlist, case $case_name, seed $seed"

    # Wrap the netlist in a module iqt that gives the bench the registers and clock gates it reads inside the RTL
    python3 "$root/scripts/xcheck_netlist.py" "$netlist" --netlist-out "$build/iqt_netlist.v" \
        --wrapper "$build/iqt_netlist_wrapper.sv" | tee "$build/wrapper.log" || fail "cannot wrap $netlist"

    # Copy the kit's RVT models under the LVT and SLVT names, which the kit does not model
    mkdir -p "$build/cells"
    for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
        cat "$cell_models/asap7sc7p5t_$group.v" || fail "no cell models $group in $cell_models"
    done > "$build/cells/cells_R.v"
    for vt in L SL; do
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$build/cells/cells_R.v" \
            > "$build/cells/cells_$vt.v" || fail "cell models $vt"
    done

    # List the netlist, its wrapper, the SRAM models, the cells and the fixture
    {
        echo "-nospecify"
        echo "$build/iqt_netlist.v"
        echo "$build/iqt_netlist_wrapper.sv"
        ls "$root"/tb/models/*.v
        for vt in R L SL; do
            echo "-v $build/cells/cells_$vt.v"
        done
        echo "$root/tests/xcheck/iqt_xcheck_tb.sv"
        echo "$root/tests/xcheck/iqt_gate_enable_check.sv"
    } > "$build/files.f"
fi

# Simulate in four states and require the pass line
status=0
"$root/tools/simulate.sh" "$build/files.f" iqt_xcheck_tb "$seed" "$build/run.log" \
    "+case=$root/tests/cases/$case_name" || status=$?
grep -E '^(xcheck|XCHECK)|rror|ERROR' "$build/run.log" | grep -v '^xcheck: note:' | head -40
if [ $status -ne 0 ] || ! grep -q '^XCHECK PASS' "$build/run.log"; then
    fail "simulation (exit $status), see $build/run.log"
fi
echo "xcheck: PASS"
