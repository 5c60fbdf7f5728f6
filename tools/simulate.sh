#!/bin/bash
# Four-state simulation of a testbench
# Usage: tools/simulate.sh FILE_LIST TOP SEED LOG [+PLUSARG...]
set -uo pipefail

file_list=$1
top=$2
seed=$3
log=$4
shift 4

command -v poppy > /dev/null || { echo "simulate: poppy is not installed"; exit 1; }

# Compile and run at once; the simulator exits 1 on $error or a failed assertion
poppy sim -f "$file_list" --top "$top" --seed "$seed" "$@" > "$log" 2>&1
