#!/usr/bin/env bash
# Deliberate bad input for scripts/reset_xcheck.sh: the RTL with the reset term left out of the CSR's setting gate.
# Usage: tests/own_faults/setting_gate_unreset.sh OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/../.."

output=${1:?no output folder given}
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output"/

# Only configuration words open the gate, so pa_gain and damping never see the reset.
awk '/dpd_clock_gate u_setting_gate/ { inside = 1 }
     inside && /\.enable *\(command_enable\)/ { sub(/command_enable/, "cfg_valid"); inside = 0 }
     { print }' rtl/dpd_csr.sv > "$output/dpd_csr.sv"
changed=$(diff rtl/dpd_csr.sv "$output/dpd_csr.sv" | grep -c '^>' || true)
[ "$changed" -eq 1 ] || { echo "could not take the reset out of u_setting_gate in dpd_csr.sv"; exit 1; }
echo "u_setting_gate in $output/dpd_csr.sv opens on cfg_valid alone"
