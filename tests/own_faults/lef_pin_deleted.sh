#!/usr/bin/env bash
# Deliberate bad input for scripts/abstract_check.tcl: the LEF abstract without pin fb_data[3].
# Usage: tests/own_faults/lef_pin_deleted.sh LEF OUTPUT
set -euo pipefail

lef=${1:?no LEF given}
output=${2:?no output given}
mkdir -p "$(dirname "$output")"

awk '
    /^  PIN fb_data\[3\]$/ { inside = 1; found++ }
    !inside { print }
    /^  END fb_data\[3\]$/ { inside = 0 }
    END { if (found != 1) exit 1 }
' "$lef" > "$output" || { echo "could not find fb_data[3] in $lef"; exit 1; }
echo "fb_data[3] left out of $output"
