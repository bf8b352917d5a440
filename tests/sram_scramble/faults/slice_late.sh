#!/usr/bin/env bash
# Deliberate bad input for tests/sram_scramble/run.sh: the CSR read-back takes rd_out one cycle late.
# Usage: tests/sram_scramble/faults/slice_late.sh OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/../../.."

output=${1:?no output folder given}
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output"/

# The slice select goes one stage further, and stage 4 takes the slice straight from
# rd_out instead of from the slice register, which the cycle before loaded.
sed -e 's/logic \[1:0\]  response_slice\[3\];/logic [1:0]  response_slice[4];/' \
    -e 's/for (int stage = 1; stage < 3; stage++) begin/for (int stage = 1; stage < 4; stage++) begin/' \
    -e 's/^\(  assign memory_slice\[[0-6]\] = .*\)response_slice\[2\]/\1response_slice[3]/' \
    -e 's/response_data\[4\] <= slice_word\[response_memory\[3\]\];/response_data[4] <= memory_slice[response_memory[3]];/' \
    rtl/dpd_csr.sv > "$output/dpd_csr.sv"
changed=$(diff rtl/dpd_csr.sv "$output/dpd_csr.sv" | grep -c '^>' || true)
[ "$changed" -eq 10 ] || { echo "could not move the read-back slice one cycle later in dpd_csr.sv ($changed lines changed, 10 expected)"; exit 1; }
echo "the read-back in $output/dpd_csr.sv takes rd_out one cycle late"
