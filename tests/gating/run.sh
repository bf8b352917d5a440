#!/usr/bin/env bash
# Builds the gating bench in Verilator on an RTL folder and runs its cases from the project root,
# each from a start of zeros and from two random starts.
# Usage: tests/gating/run.sh RTL_FOLDER WORK_FOLDER [CASE...]
set -uo pipefail
cd "$(dirname "$0")/../.."

rtl=${1:?RTL folder}
work=${2:?work folder}
shift 2
cases=("$@")
[ ${#cases[@]} -gt 0 ] || cases=(swap_pair reset_no_swap release_write readback_all fifo_gap sram_readback)
kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog
top=kawarau_dpd_gating_tb
period_ns=${GATING_PERIOD_NS:-1.0}

fail() {
    echo "FAIL gating-tests: $*"
    exit 1
}

# TOOLS AND INPUTS
command -v verilator >/dev/null || fail "verilator is not installed"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
[ -d "$kit/stdcell" ] || fail "no kit models in $kit"
[ -r tests/gating/vectors/depth1/parameters.hex ] || fail "no vectors in tests/gating/vectors"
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

# The kit's fakeram ORs a write into the old word, so the write is corrected in the copy.
for memory in fakeram_256x64 fakeram_256x128; do
    [ -r "$kit/$memory.v" ] || fail "missing kit model $kit/$memory.v"
    sed -e 's/<= (wd_in) | (mem\[addr_in\]);/<= wd_in;/' "$kit/$memory.v" > "$work/models/$memory.v"
    grep -q 'mem\[addr_in\] <= wd_in;' "$work/models/$memory.v" || fail "could not correct the write of $memory"
    models+=("$work/models/$memory.v")
done

# BUILD
# Unknown values become random ones, so that a register that no reset or load reaches
# shows in the random starts. Between accesses the gated SRAMs hold rd_out, and
# tests/sram_scramble checks that the readers take it only in the cycle after the access.
rm -rf "$work/obj"
if ! verilator --binary --timing --timescale 1ns/1ps --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 2 \
    --top-module "$top" -Mdir "$work/obj" tests/gating/$top.sv "$rtl"/*.sv "${models[@]}" \
    > "$work/logs/build.log" 2>&1 || [ ! -x "$work/obj/V$top" ]; then
    grep -E '%Error' "$work/logs/build.log" | head -10
    fail "the bench did not build on $rtl, see $work/logs/build.log"
fi

# RUNS
starts=(zeros seed1 seed2)
failed=()
for name in "${cases[@]}"; do
    for start in "${starts[@]}"; do
        case $start in
            zeros) initial=(+verilator+rand+reset+0) ;;
            seed*) initial=(+verilator+rand+reset+2 +verilator+seed+${start#seed}) ;;
        esac
        log=$work/logs/$name.$start.log
        timeout 600 "$work/obj/V$top" "${initial[@]}" +test="$name" +period_ns="$period_ns" > "$log" 2>&1
        status=$?
        verdict=$(grep -E "^(PASS|FAIL) $name\b" "$log" | tail -n 1)
        last=$(grep -v '^- ' "$log" | grep -v '^\s*$' | tail -n 1)
        if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && [[ "$verdict" == PASS* ]]; then
            echo "$verdict ($start)"
        else
            echo "${verdict:-FAIL $name: no verdict, exit status $status} ($start), see $log"
            grep -E '^ERROR' "$log" | head -n 3 | sed 's/^/    /'
            failed+=("$name.$start")
        fi
    done
done

runs=$((${#cases[@]} * ${#starts[@]}))
if [ ${#failed[@]} -gt 0 ]; then
    fail "${#failed[@]} of $runs runs failed on $rtl: ${failed[*]}"
fi
echo "PASS gating-tests: $runs runs of ${#cases[@]} cases on $rtl"
