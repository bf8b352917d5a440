#!/usr/bin/env bash
# Runs the benches that read the SRAMs with a model that inverts rd_out once its read cycle is over.
# Usage: tests/sram_scramble/run.sh RTL_FOLDER WORK_FOLDER [gating:CASE | locked:TEST ...]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:?RTL folder}
work=${2:?work folder}
shift 2
runs=("$@")
# Every run of both benches that reaches an SRAM. The locked bench's workload never does.
[ ${#runs[@]} -gt 0 ] || runs=(gating:sram_readback gating:fifo_gap locked:registers locked:iteration locked:resets
    locked:feedback locked:capture_faults locked:tones locked:collisions locked:link_slip)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
period_ns=1.0

# The locked bench's C++ takes about ten minutes to compile on two threads at Verilator's
# default optimization and under a minute at -O0, which makes its runs about seven times slower.
verilate=(verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique
    -Wno-fatal -Wno-lint -Wno-style -j 2 --output-split 3000
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0")

fail() {
    echo "FAIL sram-scramble-tests: $*"
    exit 1
}

# TOOLS AND INPUTS
command -v verilator >/dev/null || fail "verilator is not installed"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
[ -d "$kit/stdcell" ] || fail "no kit models in $kit"
for file in tests/sram_scramble/fakeram_scramble.v tests/sram_scramble/fakeram_scramble_tb.sv \
    tests/gating/kawarau_dpd_gating_tb.sv tb/kawarau_dpd_tb.sv; do
    [ -r "$file" ] || fail "missing $file"
done
for run in "${runs[@]}"; do
    [[ "$run" =~ ^(gating|locked):[a-z_]+$ ]] || fail "unknown run $run, expected gating:CASE or locked:TEST"
done
mkdir -p "$work/models" "$work/logs"

# KIT MODELS
# The wrappers name LVT cells, and the kit ships models for RVT only, so the RVT
# models are also copied under the LVT and SLVT names.
models=()
for file in "$kit"/stdcell/asap7sc7p5t_{AO,INVBUF,SEQ,SIMPLE}_RVT_TT_*.v; do
    [ -r "$file" ] || fail "missing kit model $file"
    for flavour in R L SL; do
        copy=$work/models/$(basename "$file" .v)_$flavour.v
        sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$file" > "$copy"
        models+=("$copy")
    done
done
models+=(tests/sram_scramble/fakeram_scramble.v)

# MODEL
# The model's own bench must pass first, so that a model which never scrambles, or
# scrambles inside the read cycle, can't pass the design.
rm -rf "$work/model"
"${verilate[@]}" --top-module fakeram_scramble_tb -Mdir "$work/model" \
    tests/sram_scramble/fakeram_scramble_tb.sv tests/sram_scramble/fakeram_scramble.v > "$work/logs/model.build.log" 2>&1
[ -x "$work/model/Vfakeram_scramble_tb" ] || fail "the model's bench did not build, see $work/logs/model.build.log"
"$work/model/Vfakeram_scramble_tb" +verilator+rand+reset+2 > "$work/logs/model.log" 2>&1
grep -q '^MODEL PASS$' "$work/logs/model.log" || { grep -E '^(ERROR|MODEL)' "$work/logs/model.log" | head -n 4; fail "the scrambling model fails its own bench, see $work/logs/model.log"; }
echo "PASS model: rd_out holds through the edge after the access and is inverted at the falling edge after it"

# BUILD
declare -A tops=([gating]=kawarau_dpd_gating_tb [locked]=kawarau_dpd_tb)
declare -A benches=([gating]=tests/gating/kawarau_dpd_gating_tb.sv [locked]=tb/kawarau_dpd_tb.sv)
for bench in gating locked; do
    printf '%s\n' "${runs[@]}" | grep -q "^$bench:" || continue
    top=${tops[$bench]}
    rm -rf "$work/$bench"
    "${verilate[@]}" --top-module "$top" -Mdir "$work/$bench" "${benches[$bench]}" "$rtl"/*.sv "${models[@]}" \
        > "$work/logs/$bench.build.log" 2>&1
    if [ ! -x "$work/$bench/V$top" ]; then
        grep -E '%Error' "$work/logs/$bench.build.log" | head -n 10
        fail "the $bench bench did not build on $rtl, see $work/logs/$bench.build.log"
    fi
done

# RUNS
# Each run starts from zeros and from one random start. Its last line must be BENCH PASS,
# and some SRAM must have scrambled a word.
starts=(zeros seed1)
failed=()
for run in "${runs[@]}"; do
    bench=${run%%:*}
    name=${run#*:}
    for start in "${starts[@]}"; do
        case $start in
            zeros) initial=(+verilator+rand+reset+0) ;;
            seed*) initial=(+verilator+rand+reset+2 +verilator+seed+${start#seed}) ;;
        esac
        log=$work/logs/$bench.$name.$start.log
        timeout 600 "$work/$bench/V${tops[$bench]}" "${initial[@]}" +test="$name" +period_ns="$period_ns" > "$log" 2>&1
        status=$?
        last=$(grep -v -E '^(- |SCRAMBLE )' "$log" | grep -v '^\s*$' | tail -n 1)
        scrambling=$(grep -c '^SCRAMBLE ' "$log")
        if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [ "$scrambling" -gt 0 ]; then
            echo "PASS $bench $name ($start): $scrambling SRAMs scrambled"
        else
            reason=$(grep -E '^(FAIL|BENCH FAIL)' "$log" | head -n 1)
            [ "$scrambling" -gt 0 ] || reason="no SRAM scrambled a word ${reason}"
            echo "FAIL $bench $name ($start): ${reason:-no verdict, exit status $status}, see $log"
            grep -E '^ERROR' "$log" | head -n 3 | sed 's/^/    /'
            failed+=("$bench:$name.$start")
        fi
    done
done

total=$((${#runs[@]} * ${#starts[@]}))
[ ${#failed[@]} -eq 0 ] || fail "${#failed[@]} of $total runs failed on $rtl: ${failed[*]}"
echo "PASS sram-scramble-tests: $total runs on $rtl"
