#!/bin/bash
# Equivalence of a netlist of the flow against the RTL, with eqcheck
# tools/equivalence.sh NETLIST HINTS_DIR WORK_DIR THREADS BUDGET_S "LIBERTY_FILES" RTL_FILES...
set -euo pipefail

netlist=$1
hints=$2
work=$3
threads=$4
budget=$5
liberty=$6
shift 6
rtl=("$@")

source "$(dirname "$0")/equivalence_job.sh"
work=$(new_job_folder "$work")
cp -r "$hints" "$work/in/hints"

# reference
# The layout stitches the scan chains onto scan_out, which the RTL ties low, so both sides lose that port.
lib_options=()
for file in $liberty; do
    lib_options+=(--lib "$file")
done
gatesyn ref --top evaporite "${lib_options[@]}" --ignore-assertions --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/reference.v" "${rtl[@]}" 2> "$work/reference.log" \
    || { tail -20 "$work/reference.log"; exit 1; }

# candidate
python3 - "$netlist" "$work/in/netlist.v" <<'EOF'
import re
import sys

text = open(sys.argv[1]).read()
head_end = text.index(');', text.index('module evaporite')) + 2
head = text[:head_end]
cut = re.sub(r',\s*scan_out\b|\bscan_out\s*,', '', head, count=1)
if cut == head:
    sys.exit('scan_out is not a port of ' + sys.argv[1])
body, count = re.subn(r'\boutput\s*\[15:0\]\s*scan_out\s*;', 'wire [15:0] scan_out;', text[head_end:], count=1)
if count != 1:
    sys.exit('no declaration of scan_out in ' + sys.argv[1])
open(sys.argv[2], 'w').write(cut + body)
EOF

# Where the RTL leaves a value open (an x arm, a read past the end), the netlist may hold any value there.
golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt"; then
    golden_x=dont_care
    echo "reference findings name x values, so the job runs with golden_x: dont_care:"
    grep -E '^(x|undriven|full_case|parallel_case)\b' "$work/in/findings.txt" | head -20
fi

# job
{
    echo "input_paths:"
    echo "  - ['in/reference.v', 'in/reference.v.boxes']"
    echo "  - ['in/netlist.v', 'in/reference.v.boxes']"
    echo "verilog_design1_top: 'evaporite'"
    echo "verilog_design2_top: 'evaporite'"
    echo "liberty_files: [$(printf "'%s', " $liberty | sed 's/, $//')]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "constants: {scan_en: 0}"
    echo "control_rule: off"
    echo "hints: ['in/hints']"
    job_settings "$threads" "$budget"
} > "$work/job.yaml"

run_job "$work" "$netlist"
