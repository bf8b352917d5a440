#!/usr/bin/env bash
# Deliberate bad input for tests/sram_scramble/run.sh: the adaptation loads the Jacobian row from rd_out one cycle late.
# Usage: tests/sram_scramble/faults/jacobian_row_late.sh OUTPUT_FOLDER
set -euo pipefail
cd "$(dirname "$0")/../../.."

output=${1:?no output folder given}
rm -rf "$output"
mkdir -p "$output"
cp rtl/*.sv "$output"/

# The operand file takes the row on window_load delayed by one flop. The kit's model
# holds rd_out under the gated clock, so only a scrambled rd_out shows the change.
awk '/^  logic +window_load;$/ { print; print "  logic       window_late;"; print ""; print "  always_ff @(posedge gclk) begin"; print "    window_late <= window_load;"; print "  end"; next }
     /^      if \(window_load\) begin$/ { held = $0; next }
     held != "" { if ($0 ~ /entry\[f\] <= \{jac_row_bits/) sub(/window_load/, "window_late", held); print held; held = ""; print; next }
     { print }' rtl/dpd_adapt.sv > "$output/dpd_adapt.sv"
changed=$(diff rtl/dpd_adapt.sv "$output/dpd_adapt.sv" | grep -c '^>' || true)
[ "$changed" -eq 6 ] || { echo "could not delay the Jacobian row load in dpd_adapt.sv ($changed lines changed, 6 expected)"; exit 1; }
echo "the operand file in $output/dpd_adapt.sv loads the Jacobian row one cycle late"
