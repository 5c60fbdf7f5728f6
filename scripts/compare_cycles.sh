#!/bin/bash
# Cycle identity at the ports against a reference commit
# Usage: scripts/compare_cycles.sh [--rtl DIR] [--reference COMMIT] [--out DIR] [--jobs N] [--fresh] [--unknown] [TEST...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
reference=b338fac
out=""
jobs=3
fresh=0
start=zero
tests=()
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell

fail() {
    echo "compare_cycles: FAIL: $*"
    exit 1
}

usage() {
    cat <<'TEXT'
Usage: scripts/compare_cycles.sh [OPTION...] [TEST...]
  --rtl DIR           root of the working RTL: DIR/design.json and the files it lists (default: this checkout)
  --reference COMMIT  commit whose RTL gives the reference traces (default: b338fac, release 1.0)
  --out DIR           build folder (default: build/checks/cycles under the RTL root)
  --jobs N            simulations at a time, one thread each (default: 3)
  --fresh             simulate the reference again even when its traces are current
  --unknown           start registers and memories unknown rather than at 0 as in the sign-off bench
  TEST                compare only the bench runs with these +test names (default: every run)
TEXT
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_root=${2:?--rtl needs a folder}; shift 2 ;;
        --reference) reference=${2:?--reference needs a commit}; shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --jobs) jobs=${2:?--jobs needs a number}; shift 2 ;;
        --fresh) fresh=1; shift ;;
        --unknown) start=unknown; shift ;;
        -h|--help) usage; exit 0 ;;
        -*) fail "unknown option $1" ;;
        *) tests+=("$1"); shift ;;
    esac
done

rtl_root=$(realpath -e "$rtl_root" 2> /dev/null) || fail "no RTL folder $rtl_root"
[ -f "$rtl_root/design.json" ] || fail "no design.json in $rtl_root"
out=$(realpath -m "${out:-$rtl_root/build/checks/cycles}")
commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}") || fail "no commit $reference"
mkdir -p "$out"

# Read the bench's runs and clock period from this checkout's design description
python3 - "$root/design.json" > "$out/runs.txt" <<'PYTHON' || fail "cannot read the bench runs of $root/design.json"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    name = ",".join(word.lstrip("+") for word in plusargs.split())
    print(name, plusargs, f"+period_ns={period}")
PYTHON
names=()
declare -A run_args
while read -r name args; do
    test_name=${name%%,*}
    test_name=${test_name#test=}
    if [ ${#tests[@]} -gt 0 ] && [[ " ${tests[*]} " != *" $test_name "* ]]; then
        continue
    fi
    names+=("$name")
    run_args[$name]=$args
done < "$out/runs.txt"
[ ${#names[@]} -gt 0 ] || fail "no bench run matches ${tests[*]}"

# Take the reference RTL out of git into the build folder
tree=$out/reference/$commit
if [ ! -f "$tree/design.json" ]; then
    rm -rf "$tree"
    mkdir -p "$tree"
    git -C "$root" archive "$commit" design.json rtl | tar -x -C "$tree" || fail "cannot export $commit"
fi

# List the RTL of one side, then the bench, its models, the kit's clock gate and the trace
write_files() {
    local design_root=$1
    local list=$2
    python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_root/design.json" \
        | sed "s#^#$design_root/#" > "$list" || return 1
    while read -r file; do
        [ -f "$file" ] || { echo "compare_cycles: missing $file"; return 1; }
    done < "$list"
    ls "$root"/tb/models/*.v >> "$list"
    for cells in SEQ_RVT_TT_220101 INVBUF_RVT_TT_201020; do
        echo "-v $cell_models/asap7sc7p5t_$cells.v" >> "$list"
    done
    echo "$root/tb/iqt_tb.sv" >> "$list"
    echo "$root/tests/cycles/iqt_cycle_trace.sv" >> "$list"
}

mkdir -p "$out/reference/traces" "$out/working"
write_files "$tree" "$out/reference/files.f" || fail "reference file list"
write_files "$rtl_root" "$out/working/files.f" || fail "working file list"
echo "compare_cycles: reference $reference ($commit), working RTL in $rtl_root"
echo "compare_cycles: bench and cases from $root, ${#names[@]} runs, registers and memories start $start"
if [ -f "$rtl_root/tb/iqt_tb.sv" ] && ! cmp -s "$rtl_root/tb/iqt_tb.sv" "$root/tb/iqt_tb.sv"; then
    echo "compare_cycles: note: $rtl_root/tb/iqt_tb.sv differs from the bench used here"
fi

# Stamp the reference inputs, so that current reference traces are simulated only once
stamp_inputs() {
    grep -v '^-v ' "$out/reference/files.f" | xargs sha256sum
    sha256sum "$cell_models"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020}.v "$root/tools/simulate.sh"
    find "$root/tests/cases" -type f | sort | xargs sha256sum
    cat "$out/runs.txt"
    echo "start $start"
}
stamp_inputs > "$out/reference/stamp.new" 2> /dev/null || fail "cannot stamp the reference inputs"
if [ $fresh -eq 1 ] || ! cmp -s "$out/reference/stamp.new" "$out/reference/traces/stamp"; then
    rm -f "$out"/reference/traces/*
fi

# Simulate one run on one side: SIDE NAME
simulate() {
    local side=$1
    local name=$2
    local folder=$out/working
    local list=$out/working/files.f
    if [ "$side" = reference ]; then
        folder=$out/reference/traces
        list=$out/reference/files.f
    fi
    local started=$SECONDS
    local status=0
    rm -f "$folder/$name".{trace,log,status}
    # shellcheck disable=SC2086
    (cd "$folder" && SIMULATE_THREADS=1 SIMULATE_START=$start "$root/tools/simulate.sh" "$list" iqt_tb,iqt_cycle_trace 1 "$folder/$name.log" \
        ${run_args[$name]} "+cases=$root/tests/cases" "+trace=$folder/$name.trace") || status=$?
    echo $status > "$folder/$name.status"
    echo "compare_cycles: $side $name simulated in $((SECONDS - started)) s, exit $status"
}

# Run the simulations that are not current, a few at a time
pending=()
for name in "${names[@]}"; do
    if [ "$(cat "$out/reference/traces/$name.status" 2> /dev/null)" = 0 ] && [ -s "$out/reference/traces/$name.trace" ]; then
        echo "compare_cycles: reference $name is current"
    else
        pending+=("reference $name")
    fi
    pending+=("working $name")
done
echo "compare_cycles: ${#pending[@]} simulations, $jobs at a time"
for job in "${pending[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    simulate $job &
done
wait
mv "$out/reference/stamp.new" "$out/reference/traces/stamp"

# Judge one simulation: its exit, the bench's verdict and a complete trace
bench_verdict() {
    local log=$1
    local status=$2
    if [ "$status" != 0 ]; then
        echo "simulator exit $status"
    elif ! grep -q '^BENCH PASS' "$log" || grep -q '^BENCH FAIL' "$log"; then
        echo "no BENCH PASS"
    elif ! grep -q '^cycle_trace: [0-9]* cycles written' "$log"; then
        echo "trace not closed"
    elif ! grep -q '^FIGURE cycles [0-9]' "$log"; then
        echo "no cycle count"
    fi
}

cycles_of() {
    sed -n 's/^FIGURE cycles \([0-9]*\).*/\1/p' "$1" | tail -1
}

# Compare the traces and the cycle counts of every run
differ=0
failed=0
for name in "${names[@]}"; do
    reference_log=$out/reference/traces/$name.log
    working_log=$out/working/$name.log
    reference_trace=$out/reference/traces/$name.trace
    working_trace=$out/working/$name.trace
    reference_problem=$(bench_verdict "$reference_log" "$(cat "$out/reference/traces/$name.status" 2> /dev/null)")
    working_problem=$(bench_verdict "$working_log" "$(cat "$out/working/$name.status" 2> /dev/null)")
    reference_cycles=$(cycles_of "$reference_log")
    working_cycles=$(cycles_of "$working_log")

    # Find the first line in which the traces part
    verdict=IDENTICAL
    first=""
    if [ ! -s "$reference_trace" ] || [ ! -s "$working_trace" ]; then
        verdict="NOT COMPARED (no trace)"
    elif ! cmp -s "$reference_trace" "$working_trace"; then
        # A trace that ends early parts from the other on the line after its last
        parting=$(cmp "$reference_trace" "$working_trace" 2>&1)
        line=$(sed -n 's/.* differ: .*line \([0-9]*\).*/\1/p' <<< "$parting")
        if [ -z "$line" ]; then
            line=$(sed -n 's/.*EOF on .*line \([0-9]*\).*/\1/p' <<< "$parting")
            line=$((${line:-0} + 1))
        fi
        reference_line=$(sed -n "${line}p" "$reference_trace")
        working_line=$(sed -n "${line}p" "$working_trace")
        first=${reference_line%% *}
        [ -n "$first" ] || first=${working_line%% *}
        verdict="DIFFERS from cycle $first"
    elif [ "$reference_cycles" != "$working_cycles" ]; then
        verdict="DIFFERS in the cycle count"
    fi

    printf 'compare_cycles: %-22s reference %7s cycles, working %7s cycles: %s\n' \
        "$name" "${reference_cycles:-?}" "${working_cycles:-?}" "$verdict"
    if [ -n "$first" ]; then
        echo "    reference: ${reference_line:-(trace ends)}"
        echo "    working:   ${working_line:-(trace ends)}"
    fi
    [ "$verdict" = IDENTICAL ] || differ=$((differ + 1))
    if [ -n "$reference_problem" ]; then
        echo "    reference simulation failed: $reference_problem, see $reference_log"
        grep -m 3 -E '^BENCH FAIL|rror' "$reference_log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
    if [ -n "$working_problem" ]; then
        echo "    working simulation failed: $working_problem, see $working_log"
        grep -m 3 -E '^BENCH FAIL|rror' "$working_log" | sed 's/^/      /'
        failed=$((failed + 1))
    fi
done

if [ $differ -gt 0 ] || [ $failed -gt 0 ]; then
    fail "$differ of ${#names[@]} runs differ, $failed simulations failed"
fi
echo "compare_cycles: PASS, ${#names[@]} of ${#names[@]} runs identical to $reference"
