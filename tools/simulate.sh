#!/bin/bash
# Four-state simulation of a testbench
# Usage: tools/simulate.sh FILE_LIST TOPS SEED LOG [+PLUSARG...]
# TOPS is one top module or a comma-separated list. SIMULATE_THREADS caps the threads (4).
# SIMULATE_START=zero starts registers and memories at 0 rather than unknown.
set -uo pipefail

file_list=$1
tops=$2
seed=$3
log=$4
shift 4
threads=${SIMULATE_THREADS:-4}

command -v poppy > /dev/null || { echo "simulate: poppy is not installed"; exit 1; }

# Give each top its own option
top_options=()
IFS=, read -ra top_names <<< "$tops"
for top in "${top_names[@]}"; do
    top_options+=(--top "$top")
done

# Start from zero on request
start_options=()
case ${SIMULATE_START:-unknown} in
    unknown) ;;
    zero) start_options+=(--x-initial 0) ;;
    *) echo "simulate: SIMULATE_START is unknown or zero, not $SIMULATE_START"; exit 1 ;;
esac

# Compile and run at once; the simulator exits 1 on $error or a failed assertion
poppy sim -f "$file_list" "${top_options[@]}" --seed "$seed" --threads "$threads" --build-threads "$threads" "${start_options[@]}" "$@" > "$log" 2>&1
