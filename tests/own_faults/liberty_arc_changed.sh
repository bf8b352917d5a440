#!/usr/bin/env bash
# Deliberate bad input for scripts/abstract_check.tcl: the Liberty abstract with the rising setup of fb_data[10] 20 ps larger.
# Usage: tests/own_faults/liberty_arc_changed.sh LIBERTY OUTPUT
set -euo pipefail

liberty=${1:?no Liberty given}
output=${2:?no output given}
mkdir -p "$(dirname "$output")"

awk '
    /^ *pin\("fb_data\[10\]"\) *\{/ { pin = 1 }
    pin && /timing_type *: *setup_rising/ { setup = 1 }
    pin && setup && /rise_constraint/ { rise = 1 }
    pin && setup && rise && /values\(/ && !changed {
        match($0, /"[-0-9.]+"/)
        value = substr($0, RSTART + 1, RLENGTH - 2)
        $0 = substr($0, 1, RSTART) sprintf("%.5f", value + 20) substr($0, RSTART + RLENGTH - 1)
        changed = 1
    }
    { print }
    END { if (!changed) exit 1 }
' "$liberty" > "$output" || { echo "could not change the setup of fb_data[10] in $liberty"; exit 1; }
echo "rising setup of fb_data[10] in $output is 20 ps larger"
