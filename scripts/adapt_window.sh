#!/usr/bin/env bash
set -euo pipefail
cd "$(dirname "$0")/.."

config=${1:-signoff/kawarau_dpd_adapt.toml}
build=${ADAPT_WINDOW_WORK:-build/checks/adapt_window}
# The second adaptation (loop delay 100) reads STATUS every eighth cycle and takes
# samples in the others, as in operation. The first reads it in every cycle, so its
# datapath sees no sample during the iteration.
adaptation=2
models=$build/models
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog

fail() {
    echo "FAIL adapt_window: $*"
    exit 1
}

# TOOLS AND INPUTS
command -v verilator >/dev/null || fail "verilator is not installed"
command -v python3 >/dev/null || fail "python3 is not installed"
[ -r "$config" ] || fail "no configuration $config"
[ -r design.json ] || fail "no design.json"
mkdir -p "$models"

sources=$(python3 -c 'import json; d = json.load(open("design.json")); print(" ".join(d["files"] + d["bench"]["files"]))') \
    || fail "design.json names no sources"
period_ns=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
    || fail "design.json gives no clock period"
window=$(python3 -c 'import sys, tomllib; p = tomllib.load(open(sys.argv[1], "rb"))["power"]; print(p["from_ns"], p["to_ns"])' "$config") \
    || fail "$config has no [power] from_ns and to_ns"
read -r from_ns to_ns <<< "$window"

# KIT MODELS
# The wrappers name LVT cells, and the kit ships models for RVT only.
for file in "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ,SIMPLE}_RVT_TT_*.v; do
    [ -r "$file" ] || fail "missing kit model $file"
    sed 's/_ASAP7_75t_R\b/_ASAP7_75t_L/g' "$file" > "$models/$(basename "$file")"
done

# The kit's fakeram ORs a write into the old word.
for memory in fakeram_256x64 fakeram_256x128; do
    [ -r "$kit/$memory.v" ] || fail "missing kit model $kit/$memory.v"
    sed 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit/$memory.v" > "$models/$memory.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$models/$memory.v" || fail "could not correct the write of $memory"
done

# PROBE
# The CSR takes the TRIGGER and writes the shadow bank on rising edges of its clock.
cat > "$build/adapt_window_probe.sv" <<'EOF'
module adapt_window_probe (
    input logic clk,
    input logic trigger_accepted,
    input logic running,
    input logic coef_we,
    input logic iter_done,
    input logic iter_failed
);
  int  adaptations = 0;
  real last_write_ns = 0.0;
  always @(posedge clk) begin
    if (trigger_accepted) begin
      adaptations++;
      $display("ADAPT %0d trigger_ns %0.1f", adaptations, $realtime);
    end
    if (running && coef_we)
      last_write_ns = $realtime;
    if (running && iter_done)
      $display("ADAPT %0d shadow_write_ns %0.1f", adaptations, last_write_ns);
    if (running && iter_failed)
      $display("ADAPT %0d failed", adaptations);
  end
endmodule

bind dpd_csr adapt_window_probe u_adapt_window_probe (
    .clk             (clk),
    .trigger_accepted(trigger_accepted),
    .running         (running),
    .coef_we         (coef_we),
    .iter_done       (iter_done),
    .iter_failed     (iter_failed)
);
EOF

# BUILD
# The run takes seconds, so the model is compiled without optimization.
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -j 2 \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module kawarau_dpd_tb \
    -Mdir "$build/obj" -o bench $sources "$build/adapt_window_probe.sv" "$models"/*.v \
    > "$build/build.log" 2>&1; then
    grep -E '%Error' "$build/build.log" | head -10
    fail "the bench did not build, see $build/build.log"
fi

# RUN
log=$build/iteration.log
"$build/obj/bench" +test=iteration +period_ns="$period_ns" > "$log" 2>&1 || fail "the iteration run crashed, see $log"
grep -q 'BENCH FAIL' "$log" && fail "the iteration run failed, see $log"
grep -qx 'BENCH PASS' "$log" || fail "the iteration run did not pass, see $log"
grep -q "^ADAPT $adaptation failed" "$log" && fail "adaptation $adaptation of the iteration run failed"
trigger_ns=$(sed -n "s/^ADAPT $adaptation trigger_ns \([0-9.]*\)\$/\1/p" "$log")
write_ns=$(sed -n "s/^ADAPT $adaptation shadow_write_ns \([0-9.]*\)\$/\1/p" "$log")
[ -n "$trigger_ns" ] || fail "no TRIGGER taken in $log"
[ -n "$write_ns" ] || fail "no shadow-bank write in $log"

# WINDOW
# From the falling edge before the TRIGGER is taken to the one after the last write.
python3 - "$trigger_ns" "$write_ns" "$period_ns" "$from_ns" "$to_ns" "$config" <<'EOF'
import sys
trigger, write, period, stated_from, stated_to = (float(value) for value in sys.argv[1:6])
start = trigger - period / 2.0
end = write + period / 2.0
print(f"FIGURE adapt_trigger_ns {trigger:.1f}")
print(f"FIGURE adapt_shadow_write_ns {write:.1f}")
print(f"FIGURE adapt_window_ns {start:.1f} to {end:.1f}, {(end - start) / period:.0f} cycles")
if abs(start - stated_from) > 0.05 or abs(end - stated_to) > 0.05:
    print(f"FAIL adapt_window: {sys.argv[6]} gives {stated_from:.1f} to {stated_to:.1f} ns, the RTL simulation {start:.1f} to {end:.1f} ns")
    sys.exit(1)
print(f"PASS adapt_window: {sys.argv[6]} window {stated_from:.1f} to {stated_to:.1f} ns")
EOF
