#!/bin/bash
# Cycle identity at the ports against a reference commit or RTL
# Usage: scripts/compare_cycles.sh [--rtl DIR | --netlist FILE] [--reference COMMIT | --reference-rtl DIR] [--cases DIR]
#                                  [--reference-file FILE] [--out DIR] [--jobs N] [--fresh] [--unknown] [--hashes]
#                                  [--write-reference] [TEST...]
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
rtl_root=$root
netlist=""
reference_rtl=""
default_reference=f0b6292
reference=$default_reference
out=""
jobs=3
fresh=0
start=zero
hashes=0
write_reference=0
tests=()
cell_models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
reference_file=$root/tests/cycles/current.txt
cases=$root/tests/cases

fail() {
    echo "compare_cycles: FAIL: $*"
    exit 1
}

usage() {
    cat <<'TEXT'
Usage: scripts/compare_cycles.sh [OPTION...] [TEST...]
  --rtl DIR           root of the working RTL: DIR/design.json and the files it lists (default: this checkout)
  --netlist FILE      simulate this netlist of iqt rather than RTL, with the kit's cell models and the SRAM
                      models of tb/models, scan_en and scan_in at 0; the cycles of the power-up reset and
                      scan_out are left out of the comparison
  --reference COMMIT  commit whose RTL gives the reference traces (default: f0b6292, release 2.1's function)
  --reference-rtl DIR root of the RTL that gives the reference traces, in place of a commit
  --cases DIR         the cases (default: tests/cases)
  --reference-file F  cycle counts and trace hashes of the reference on these cases, for a clone without the
                      reference commit (default: tests/cycles/current.txt)
  --out DIR           build folder (default: build/checks/cycles under the RTL root)
  --jobs N            simulations at a time, one thread each (default: 3)
  --fresh             simulate the reference again even when its traces are current
  --unknown           start registers and memories unknown rather than at 0 as in the sign-off bench
  --hashes            compare with the cycle counts and trace hashes of tests/cycles/reference.txt only,
                      as in a clone without the reference commit
  --write-reference   simulate the reference commit and write tests/cycles/reference.txt, then stop
  TEST                compare only the bench runs with these +test names (default: every run whose
                      case files are in the regression folder)
TEXT
}

while [ $# -gt 0 ]; do
    case $1 in
        --rtl) rtl_root=${2:?--rtl needs a folder}; shift 2 ;;
        --reference) reference=${2:?--reference needs a commit}; shift 2 ;;
        --netlist) netlist=${2:?--netlist needs a file}; shift 2 ;;
        --reference-rtl) reference_rtl=${2:?--reference-rtl needs a folder}; shift 2 ;;
        --cases) cases=${2:?--cases needs a folder}; shift 2 ;;
        --reference-file) reference_file=$(realpath -m "${2:?--reference-file needs a file}"); shift 2 ;;
        --out) out=${2:?--out needs a folder}; shift 2 ;;
        --jobs) jobs=${2:?--jobs needs a number}; shift 2 ;;
        --fresh) fresh=1; shift ;;
        --unknown) start=unknown; shift ;;
        --hashes) hashes=1; shift ;;
        --write-reference) write_reference=1; shift ;;
        -h|--help) usage; exit 0 ;;
        -*) fail "unknown option $1" ;;
        *) tests+=("$1"); shift ;;
    esac
done

rtl_root=$(realpath -e "$rtl_root" 2> /dev/null) || fail "no RTL folder $rtl_root"
[ -f "$rtl_root/design.json" ] || fail "no design.json in $rtl_root"
out=$(realpath -m "${out:-$rtl_root/build/checks/cycles}")
if [ -n "$netlist" ]; then
    [ -f "$netlist" ] || fail "no netlist $netlist"
    netlist=$(realpath -e "$netlist")
    grep -q '^module iqt\b' "$netlist" || fail "no module iqt in $netlist"
    [ $hashes -eq 0 ] || fail "--netlist needs reference traces, not --hashes"
    [ $write_reference -eq 0 ] || fail "--write-reference takes RTL, not --netlist"
fi
if [ -n "$reference_rtl" ]; then
    [ -d "$reference_rtl" ] || fail "no reference RTL folder $reference_rtl"
    reference_rtl=$(realpath -e "$reference_rtl")
    [ -f "$reference_rtl/design.json" ] || fail "no design.json in $reference_rtl"
    [ $hashes -eq 0 ] || fail "--reference-rtl and --hashes exclude each other"
    [ $write_reference -eq 0 ] || fail "--write-reference takes a commit, not --reference-rtl"
fi
cases=$(realpath -e "$cases" 2> /dev/null) || fail "no case folder $cases"
mkdir -p "$out"

# Without the reference commit in git, as in a shallow clone, compare with the committed hashes
commit=""
if [ -n "$reference_rtl" ]; then
    reference="the RTL in $reference_rtl"
elif [ $hashes -eq 0 ]; then
    commit=$(git -C "$root" rev-parse --verify --quiet "$reference^{commit}" 2> /dev/null)
    if [ -z "$commit" ]; then
        [ $write_reference -eq 0 ] || fail "--write-reference needs commit $reference in git"
        echo "compare_cycles: note: commit $reference is not in git, so the traces are compared by their hashes"
        hashes=1
    fi
fi
[ $hashes -eq 0 ] || [ $write_reference -eq 0 ] || fail "--write-reference and --hashes exclude each other"

# Read the bench's runs and clock period from this checkout's design description. A run that names its own
# case folder with +cases keeps it apart from its name and arguments, since the simulations run elsewhere.
python3 - "$root/design.json" > "$out/runs.txt" <<'PYTHON' || fail "cannot read the bench runs of $root/design.json"
import json, sys
design = json.load(open(sys.argv[1]))
period = design["clocks"][0]["period_ns"]
for plusargs in design["bench"]["plusargs"]:
    words = plusargs.split()
    own_cases = [word.split("=", 1)[1] for word in words if word.startswith("+cases=")]
    words = [word for word in words if not word.startswith("+cases=")]
    test = next((word.split("=", 1)[1] for word in words if word.startswith("+test=")), "workload")
    name = ",".join(word.lstrip("+") for word in words)
    print(name, test, own_cases[-1] if own_cases else "-", *words, f"+period_ns={period}")
PYTHON
period=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' "$root/design.json")

# List the case folders that runs name as their own
own_folders=()
while read -r name test_name run_cases args; do
    [ "$run_cases" = - ] || own_folders+=("$(realpath -m "$root/$run_cases")")
done < "$out/runs.txt"
own_set=0
[[ " ${own_folders[*]} " != *" $cases "* ]] || own_set=1

names=()
declare -A run_args
while read -r name test_name run_cases args; do
    if [ ${#tests[@]} -gt 0 ] && [[ " ${tests[*]} " != *" $test_name "* ]]; then
        continue
    fi
    # Take the runs that name this folder as their own, or else the runs without a folder of their own that the
    # regression set has cases for
    if [ "$run_cases" != - ]; then
        [ "$(realpath -m "$root/$run_cases")" = "$cases" ] || continue
    elif [ $own_set -eq 1 ]; then
        continue
    else
        case_name=$test_name
        [ "$case_name" != reset ] || case_name=reset_a
        if [ ! -f "$cases/$case_name.coef.hex" ]; then
            echo "compare_cycles: note: no $case_name case in ${cases#"$root"/}, so $name is not compared"
            continue
        fi
    fi
    names+=("$name")
    run_args[$name]=$args
done < "$out/runs.txt"
[ ${#names[@]} -gt 0 ] || fail "no bench run matches ${tests[*]}"
[ $write_reference -eq 0 ] || [ ${#tests[@]} -eq 0 ] || fail "--write-reference takes every bench run"

# List the case files of the set. A throughput set below it holds a workload case of its own, and a folder
# that runs name as their own holds another set, which no run of this set reads, so they stay out and the
# committed reference files keep their inputs.
case_files() {
    local prune=(-path "$cases/throughput-*")
    local folder
    for folder in "${own_folders[@]}"; do
        [ "$folder" = "$cases" ] || prune+=(-o -path "$folder")
    done
    find "$cases" \( "${prune[@]}" \) -prune -o -type f -print | sort
}

# Hash what a reference trace depends on beside the reference RTL: bench, models, cases, trace top, clock and start
reference_inputs() {
    local file
    local hash
    cd "$root" || return 1
    for file in tb/iqt_tb.sv tb/models/*.v tests/cycles/iqt_cycle_trace.sv $(case_files) \
        "$cell_models"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020}.v; do
        hash=$(sha256sum < "$file" | cut -d ' ' -f 1) || return 1
        echo "$hash ${file##*/}"
    done
    echo "period_ns $period"
    echo "start $start"
}
inputs=$(reference_inputs | sha256sum | cut -d ' ' -f 1) || fail "cannot hash the reference inputs"

# Read the committed reference: its commit, its inputs, and a cycle count and trace hash for each run
declare -A file_cycles
declare -A file_hash
file_commit=""
file_inputs=""
if [ -f "$reference_file" ]; then
    while read -r key name cycles hash; do
        case $key in
            commit) file_commit=$name ;;
            inputs) file_inputs=$name ;;
            run) file_cycles[$name]=$cycles; file_hash[$name]=$hash ;;
        esac
    done < <(grep -v '^#' "$reference_file")
fi

# Hold the reference file to the reference commit, the inputs and the runs
check_reference_file() {
    local wanted=$1
    [ -f "$reference_file" ] || { echo "no ${reference_file#"$root"/}"; return; }
    if [ -z "$file_commit" ] || [[ $file_commit != "$wanted"* ]]; then
        echo "${reference_file#"$root"/} holds commit ${file_commit:-none}, not $wanted"
    elif [ "$file_inputs" != "$inputs" ]; then
        echo "${reference_file#"$root"/} was written for another bench, cases, trace top, clock or start"
    fi
}

if [ $hashes -eq 1 ]; then
    problem=$(check_reference_file "$reference")
    [ -z "$problem" ] || fail "$problem, write it again with --write-reference where the history is"
    for name in "${names[@]}"; do
        [ -n "${file_hash[$name]:-}" ] || fail "${reference_file#"$root"/} has no line for $name, write it again with --write-reference"
    done
    echo "compare_cycles: reference ${file_commit:0:7} from ${reference_file#"$root"/}: cycle counts and trace hashes"
fi

# Take the reference RTL out of git into the build folder
tree=$out/reference/$commit
[ -z "$reference_rtl" ] || tree=$reference_rtl
if [ $hashes -eq 0 ] && [ ! -f "$tree/design.json" ]; then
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

# List a netlist with the kit's cells of every threshold voltage, then the bench, its models and the trace.
# The kit models only its RVT cells, so the LVT and SLVT models are copies of them under their own names.
write_netlist_files() {
    local list=$1
    local cells=$out/cells
    local group
    local vt
    if [ ! -s "$cells/cells_SL.v" ]; then
        mkdir -p "$cells"
        for group in AO_RVT_TT_201020 INVBUF_RVT_TT_201020 OA_RVT_TT_201020 SIMPLE_RVT_TT_201020 SEQ_RVT_TT_220101; do
            cat "$cell_models/asap7sc7p5t_$group.v" || return 1
        done > "$cells/cells_R.v"
        for vt in L SL; do
            sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$vt/g" "$cells/cells_R.v" > "$cells/cells_$vt.v.new" || return 1
            mv "$cells/cells_$vt.v.new" "$cells/cells_$vt.v"
        done
    fi
    {
        echo "-nospecify"
        echo "$netlist"
        ls "$root"/tb/models/*.v
        for vt in R L SL; do
            echo "-v $cells/cells_$vt.v"
        done
        echo "$root/tb/iqt_tb.sv"
        echo "$root/tests/cycles/iqt_cycle_trace.sv"
    } > "$list"
}

mkdir -p "$out/reference/traces" "$out/working"
working="RTL in $rtl_root"
[ -z "$netlist" ] || working="netlist $netlist"
if [ $hashes -eq 0 ]; then
    write_files "$tree" "$out/reference/files.f" || fail "reference file list"
    echo "compare_cycles: reference $reference${commit:+ ($commit)}, working $working"
else
    echo "compare_cycles: working $working"
fi
if [ -n "$netlist" ]; then
    write_netlist_files "$out/working/files.f" || fail "netlist file list"
elif [ $write_reference -eq 0 ]; then
    write_files "$rtl_root" "$out/working/files.f" || fail "working file list"
fi
echo "compare_cycles: bench from $root, cases from ${cases#"$root"/}, ${#names[@]} runs, registers and memories start $start"
if [ -z "$netlist" ] && [ -f "$rtl_root/tb/iqt_tb.sv" ] && ! cmp -s "$rtl_root/tb/iqt_tb.sv" "$root/tb/iqt_tb.sv"; then
    echo "compare_cycles: note: $rtl_root/tb/iqt_tb.sv differs from the bench used here"
fi

# Stamp the reference inputs, so that current reference traces are simulated only once
stamp_inputs() {
    grep -v '^-v ' "$out/reference/files.f" | xargs sha256sum
    sha256sum "$cell_models"/asap7sc7p5t_{SEQ_RVT_TT_220101,INVBUF_RVT_TT_201020}.v "$root/tools/simulate.sh"
    case_files | xargs sha256sum
    cat "$out/runs.txt"
    echo "start $start"
}
if [ $hashes -eq 0 ]; then
    stamp_inputs > "$out/reference/stamp.new" 2> /dev/null || fail "cannot stamp the reference inputs"
    if [ $fresh -eq 1 ] || [ $write_reference -eq 1 ] || ! cmp -s "$out/reference/stamp.new" "$out/reference/traces/stamp"; then
        rm -f "$out"/reference/traces/*
    fi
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
        ${run_args[$name]} "+cases=$cases" "+trace=$folder/$name.trace") || status=$?
    echo $status > "$folder/$name.status"
    echo "compare_cycles: $side $name simulated in $((SECONDS - started)) s, exit $status"
}

# Run the simulations that are not current, a few at a time
pending=()
for name in "${names[@]}"; do
    if [ $hashes -eq 1 ]; then
        :
    elif [ "$(cat "$out/reference/traces/$name.status" 2> /dev/null)" = 0 ] && [ -s "$out/reference/traces/$name.trace" ]; then
        echo "compare_cycles: reference $name is current"
    else
        pending+=("reference $name")
    fi
    [ $write_reference -eq 1 ] || pending+=("working $name")
done
echo "compare_cycles: ${#pending[@]} simulations, $jobs at a time"
for job in "${pending[@]}"; do
    while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
        wait -n
    done
    simulate $job &
done
wait
[ $hashes -eq 1 ] || mv "$out/reference/stamp.new" "$out/reference/traces/stamp"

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
    sed -n 's/^FIGURE cycles \([0-9]*\).*/\1/p' "$1" 2> /dev/null | tail -1
}

hash_of() {
    [ -s "$1" ] && sha256sum < "$1" | cut -d ' ' -f 1
}

# Write the reference file from the reference traces, each of which must come from a passing run
if [ $write_reference -eq 1 ]; then
    {
        echo "# Generated by scripts/compare_cycles.sh --write-reference --reference $reference --cases ${cases#"$root"/}" \
            "--reference-file ${reference_file#"$root"/}; do not edit."
        echo "# Port traces of every bench run on the reference RTL: run, cycle count, sha256 of the trace."
        echo "# The inputs line hashes the bench, its models, the cases, the trace top, the clock period and the start."
        echo "commit $commit"
        echo "inputs $inputs"
        for name in "${names[@]}"; do
            log=$out/reference/traces/$name.log
            problem=$(bench_verdict "$log" "$(cat "$out/reference/traces/$name.status" 2> /dev/null)")
            [ -z "$problem" ] || { echo "compare_cycles: reference $name: $problem, see $log" >&2; exit 1; }
            echo "run $name $(cycles_of "$log") $(hash_of "$out/reference/traces/$name.trace")"
        done
    } > "$out/reference.txt" || fail "a reference simulation failed"
    mv "$out/reference.txt" "$reference_file"
    grep '^run ' "$reference_file" | sed 's/^run /compare_cycles: reference /'
    echo "compare_cycles: wrote ${reference_file#"$root"/} from $reference, ${#names[@]} runs"
    exit 0
fi

# Keep the lines of a trace from the first cycle with rst_n high, without scan_out. A netlist starts unknown,
# where the RTL reference starts at zero, and its scan_out shows the last flop of each chain, which the RTL ties to 0.
comparable() {
    awk '$2 == "rst_n" && $3 == "1" { released = 1 } released { sub(/ scan [^ ]*$/, ""); print }' "$1"
}

# Compare the traces and the cycle counts of every run
differ=0
failed=0
for name in "${names[@]}"; do
    reference_log=$out/reference/traces/$name.log
    working_log=$out/working/$name.log
    reference_trace=$out/reference/traces/$name.trace
    working_trace=$out/working/$name.trace
    working_problem=$(bench_verdict "$working_log" "$(cat "$out/working/$name.status" 2> /dev/null)")
    working_cycles=$(cycles_of "$working_log")
    working_hash=$(hash_of "$working_trace")
    if [ $hashes -eq 1 ]; then
        reference_problem=""
        reference_cycles=${file_cycles[$name]}
        reference_hash=${file_hash[$name]}
    else
        reference_problem=$(bench_verdict "$reference_log" "$(cat "$out/reference/traces/$name.status" 2> /dev/null)")
        reference_cycles=$(cycles_of "$reference_log")
        reference_hash=$(hash_of "$reference_trace")
    fi

    # Find the first line in which the traces part, or compare the hashes where no reference trace is at hand
    verdict=IDENTICAL
    first=""
    if [ $hashes -eq 1 ]; then
        if [ -z "$working_hash" ]; then
            verdict="NOT COMPARED (no trace)"
        elif [ "$working_hash" != "$reference_hash" ]; then
            verdict="DIFFERS in the trace hash"
        elif [ "$reference_cycles" != "$working_cycles" ]; then
            verdict="DIFFERS in the cycle count"
        fi
    elif [ ! -s "$reference_trace" ] || [ ! -s "$working_trace" ]; then
        verdict="NOT COMPARED (no trace)"
    elif [ -n "$netlist" ] && ! { comparable "$reference_trace" > "$out/reference/traces/$name.compared" \
        && comparable "$working_trace" > "$out/working/$name.compared"; }; then
        verdict="NOT COMPARED (trace without a release of rst_n)"
    elif [ -n "$netlist" ] && [ ! -s "$out/reference/traces/$name.compared" ]; then
        verdict="NOT COMPARED (trace without a release of rst_n)"
    elif [ -n "$netlist" ] && ! cmp -s "$out/reference/traces/$name.compared" "$out/working/$name.compared"; then
        reference_trace=$out/reference/traces/$name.compared
        working_trace=$out/working/$name.compared
        verdict=PARTS
    elif [ -z "$netlist" ] && ! cmp -s "$reference_trace" "$working_trace"; then
        verdict=PARTS
    elif [ "$reference_cycles" != "$working_cycles" ]; then
        verdict="DIFFERS in the cycle count"
    fi
    if [ "$verdict" = PARTS ]; then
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
    fi

    printf 'compare_cycles: %-22s reference %7s cycles, working %7s cycles: %s\n' \
        "$name" "${reference_cycles:-?}" "${working_cycles:-?}" "$verdict"
    if [ -n "$first" ]; then
        echo "    reference: ${reference_line:-(trace ends)}"
        echo "    working:   ${working_line:-(trace ends)}"
    elif [ "$verdict" = "DIFFERS in the trace hash" ]; then
        echo "    reference sha256 $reference_hash"
        echo "    working   sha256 ${working_hash}, the first differing cycle needs commit $reference in git"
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

# Hold the committed reference to the traces of the reference commit, so that clones without the history can use it
stale=0
if [ $hashes -eq 0 ] && [ "$start" = zero ] && [ -n "$file_commit" ] && [ "$commit" = "$file_commit" ]; then
    problem=$(check_reference_file "$commit")
    if [ -n "$problem" ]; then
        echo "compare_cycles: $problem"
        stale=1
    else
        for name in "${names[@]}"; do
            reference_cycles=$(cycles_of "$out/reference/traces/$name.log")
            reference_hash=$(hash_of "$out/reference/traces/$name.trace")
            if [ "${file_hash[$name]:-}" != "$reference_hash" ] || [ "${file_cycles[$name]:-}" != "$reference_cycles" ]; then
                echo "compare_cycles: ${reference_file#"$root"/} disagrees with the reference trace of $name"
                stale=1
            fi
        done
    fi
    if [ $stale -eq 0 ]; then
        echo "compare_cycles: ${reference_file#"$root"/} agrees with the reference traces"
    fi
fi

if [ $differ -gt 0 ] || [ $failed -gt 0 ]; then
    fail "$differ of ${#names[@]} runs differ, $failed simulations failed"
fi
[ $stale -eq 0 ] || fail "${reference_file#"$root"/} is out of date, write it again with --write-reference"
how="identical to"
[ $hashes -eq 0 ] || how="equal in cycle count and trace hash to"
[ -z "$netlist" ] || how="identical, from the release of the power-up reset and without scan_out, to"
echo "compare_cycles: PASS, ${#names[@]} of ${#names[@]} runs $how $reference"
