#!/usr/bin/env bash
# Deliberate bad input for scripts/reset_xcheck.sh: the RTL with the CSR ready flag left out of reset.
# Usage: tests/own_faults/csr_ready_unreset.sh OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/../.."

output=${1:?no output folder given}
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output"/

# The first assignment of ready is the one under !rst_n.
awk '!done && /^ *ready +<= 1.b0;$/ { done = 1; next } { print }' rtl/dpd_csr.sv > "$output/dpd_csr.sv"
removed=$(diff rtl/dpd_csr.sv "$output/dpd_csr.sv" | grep -c '^<' || true)
[ "$removed" -eq 1 ] || { echo "could not take ready out of reset in dpd_csr.sv"; exit 1; }
echo "ready in $output/dpd_csr.sv is left out of reset"
