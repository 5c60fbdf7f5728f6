#!/bin/bash
# Equivalence of a layout netlist with the RTL
# Usage: tools/equiv.sh NETLIST STAGES FOLDER THREADS RTL_FILES...
set -euo pipefail

netlist=$1
stages=$2
folder=$3
threads=$4
shift 4

# The checker refuses paths through links and inputs in its working folder,
# so it runs in the real folder with its inputs one level down
mkdir -p "$folder"
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SIMPLE; do
        libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz)")
    done
    libs+=("$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram_256x64 fakeram7_64x28 fakeregfile_128x64; do
    libs+=("$lib_dir/$macro.lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference from $# RTL files"
lib_flags=()
for lib in "${libs[@]}"; do
    lib_flags+=(--lib "$lib")
done
gatesyn ref --top iqt "${lib_flags[@]}" --all-boxes --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" "$@"

# Take the scan outputs off a copy of the netlist too
echo "equiv: netlist $netlist without its scan outputs"
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re
import sys
text = open(sys.argv[1]).read()
text = re.sub(r',\s*\n\s*scan_out\)', ')', text)
text = re.sub(r'\n\s*scan_out,', '', text)
text = re.sub(r'\n\s*output \[7:0\] scan_out;', '', text)
text = re.sub(r'\n\s*assign scan_out\[\d+\] = [^;]*;', '', text)
text = re.sub(r'\.(\w+)\(scan_out\[\d+\]\)', r'.\1()', text)
if 'scan_out' in text:
    sys.exit('equiv: scan_out is still in the netlist')
open(sys.argv[2], 'w').write(text)
PYTHON
cp -r "$stages" "$work/in/stages"

# Hold scan off and prove from reset
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'iqt'
verilog_design2_top: 'iqt'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
reset: {rst_n: 0}
reset_cycles: 4
constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L']
hints: ['in/stages']
budget_wall_s: 3600
threads: $threads
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

echo "equiv: proving in $work"
cd "$work"
eqcheck --config job.yaml
