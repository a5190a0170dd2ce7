#!/bin/bash
# Equivalence of a netlist with the RTL, by eqcheck against gatesyn's reference.
# Usage: tools/equiv.sh TOP NETLIST SYNTH_DIR WORK_DIR SCAN SOURCES_FILE LIB...
# With SCAN=1 the netlist has stitched chains: scan_en is held low and the scan
# outputs are taken off both sides.
set -euo pipefail

top=$1 netlist=$2 synth_dir=$3 work=$4 scan=$5 sources=$6
shift 6
libs=("$@")

# eqcheck refuses paths through links and inputs in its own folder.
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in"
mkdir -p "$work/in"
cp -r "$(realpath "$synth_dir")/stages" "$work/in/stages"

if [ "$scan" = 1 ]; then
    lib_args=()
    for lib in "${libs[@]}"; do lib_args+=(--lib "$lib"); done
    gatesyn ref --top "$top" "${lib_args[@]}" --remove-port scan_out \
        --findings "$work/in/reference.findings" -o "$work/in/reference.v" $(cat "$sources")
    python3 - "$(realpath "$netlist")" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r'\bscan_out\s*,\s*', '', text, count=1) if re.search(r'\(\s*[^;]*\bscan_out\b', text) else text
text = re.sub(r'output\s+(\[\d+:\d+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text)
open(sys.argv[2], 'w').write(text)
PY
    constants="constants: {scan_en: 0}"
else
    cp "$(realpath "$synth_dir")"/reference.v* "$work/in/"
    cp "$(realpath "$netlist")" "$work/in/netlist.v"
    constants=""
fi

{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: $top"
    echo "verilog_design2_top: $top"
    printf "liberty_files: ["
    printf "'%s', " "${libs[@]}" | sed 's/, $//'
    echo "]"
    echo "mode: replace"
    echo "golden_x: dont_care"
    echo "coarse_cells: true"
    echo "clock: ['clk']"
    echo "hints: ['in/stages']"
    echo "budget_wall_s: 900"
    echo "threads: ${THREADS:-6}"
    [ -n "$constants" ] && echo "$constants"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
