#!/usr/bin/env bash
# Four-state reset simulation of the RTL in Icarus, with fb_clk running and with fb_clk
# starting late. Usage: scripts/reset_xcheck.sh [RTL folder, default rtl]
set -euo pipefail
cd "$(dirname "$0")/.."

rtl=${1:-rtl}
build=${RESET_XCHECK_WORK:-build/checks/reset_xcheck}
models=$build/models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
    echo "FAIL reset_xcheck: $*"
    exit 1
}

# TOOLS AND INPUTS
command -v iverilog >/dev/null || fail "iverilog is not installed"
command -v vvp >/dev/null || fail "vvp is not installed"

# Icarus 12 leaves the kit models' delayed timing-check signals undriven.
version=$(iverilog -V 2>&1 | sed -n 's/^Icarus Verilog version \([0-9]*\).*/\1/p')
[ "${version:-0}" -ge 13 ] || fail "Icarus ${version:-unknown} found, 13 or later is needed"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
[ -d "$kit/stdcell" ] || fail "no kit models in $kit"
mkdir -p "$models"

# KIT MODELS
# The wrappers name LVT cells, and the kit ships models for RVT only, so the RVT
# models are copied under the LVT names.
for file in "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ,SIMPLE}_RVT_TT_*.v; do
    [ -r "$file" ] || fail "missing kit model $file"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$models/$(basename "$file")"
done

# The kit's fakeram ORs a write into the old word, and Icarus can't read its
# specify block, so both are taken out of the copy.
for memory in fakeram_256x64 fakeram_256x128; do
    [ -r "$kit/$memory.v" ] || fail "missing kit model $kit/$memory.v"
    sed -e '/^\s*specify/,/^\s*endspecify/d' \
        -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' \
        "$kit/$memory.v" > "$models/$memory.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$models/$memory.v" || fail "could not correct the write of $memory"
done

# BUILD
if ! iverilog -g2012 -s reset_xcheck_tb -o "$build/reset_xcheck.vvp" \
    tests/reset_xcheck_tb.sv "$rtl"/*.sv "$models"/*.v > "$build/compile.log" 2>&1; then
    grep -v 'sorry:' "$build/compile.log" | head -20
    fail "the bench did not compile, see $build/compile.log"
fi

# RUNS
failures=0
for start in 0 300; do
    log=$build/fb_start_${start}ns.log
    vvp -n "$build/reset_xcheck.vvp" +fb_start_ns=$start > "$log" 2>&1 || true
    grep -E '^(UNKNOWN|FIGURE)' "$log" | sed "s/^/fb_start_ns=$start: /" || true
    verdict=$(grep -E '^XCHECK (PASS|FAIL)$' "$log" | tail -1 || true)
    if [ "$verdict" = "XCHECK PASS" ]; then
        echo "run fb_start_ns=$start: pass"
    else
        echo "run fb_start_ns=$start: fail (${verdict:-no verdict}), see $log"
        failures=$((failures + 1))
    fi
done

echo "FIGURE reset_xcheck_failed_runs $failures"
[ "$failures" -eq 0 ] || fail "$failures of 2 runs failed"
echo "PASS reset_xcheck"
