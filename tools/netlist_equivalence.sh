#!/bin/bash
# Equivalence of two netlists of the layout, register by register, with eqcheck
# tools/netlist_equivalence.sh GOLDEN CANDIDATE WORK_DIR THREADS BUDGET_S "LIBERTY_FILES" ["HOLD"]
# Both netlists carry the scan chains, so nothing is held constant by default: shift paths are compared too.
# HOLD names inputs held at a value in both designs, such as "scan_en=1 test_mode=1" for shift mode.
set -euo pipefail

golden=$1
candidate=$2
work=$3
threads=$4
budget=$5
liberty=$6
hold=${7:-}

source "$(dirname "$0")/equivalence_job.sh"
work=$(new_job_folder "$work")
cp "$golden" "$work/in/golden.v"
cp "$candidate" "$work/in/candidate.v"

# Registers keep their names through an ECO, so they are paired one to one
{
    echo "input_paths: ['in/golden.v', 'in/candidate.v']"
    echo "verilog_design1_top: 'evaporite'"
    echo "verilog_design2_top: 'evaporite'"
    echo "liberty_files: [$(printf "'%s', " $liberty | sed 's/, $//')]"
    echo "registers: paired"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    if [ -n "$hold" ]; then
        echo "constants: {$(printf '%s, ' $hold | sed 's/=/: /g; s/, $//')}"
    fi
    job_settings "$threads" "$budget"
} > "$work/job.yaml"

run_job "$work" "$candidate against $golden"
