#!/usr/bin/env bash
# Deliberate bad input for scripts/abstract_check.tcl: the LEF abstract with pin dac2_data[7] moved 0.576 um up the east edge.
# Usage: tests/own_faults/lef_pin_moved.sh LEF OUTPUT
set -euo pipefail

lef=${1:?no LEF given}
output=${2:?no output given}
mkdir -p "$(dirname "$output")"

awk '
    /^  PIN dac2_data\[7\]$/ { inside = 1 }
    inside && /^ *RECT / { $3 = sprintf("%.3f", $3 + 0.576); $5 = sprintf("%.3f", $5 + 0.576); $0 = "        " $0; moved++ }
    /^  END dac2_data\[7\]$/ { inside = 0 }
    { print }
    END { if (moved != 1) exit 1 }
' "$lef" > "$output" || { echo "could not move dac2_data[7] in $lef"; exit 1; }
echo "dac2_data[7] in $output moved by 0.576 um"
