#!/usr/bin/env bash
# Runs tests/sram_scramble/run.sh on copies of the RTL in which one reader takes rd_out a cycle late, each of which must fail.
# Usage: tests/sram_scramble/faults.sh WORK_FOLDER
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?work folder}
logs=$work/logs
mkdir -p "$logs"

# FAULTS
# Each line: fault script, what the failing run must say, and the runs.
missed=""
while IFS=';' read -r name reason runs; do
    [ -n "$name" ] || continue
    echo "== $name"
    if ! "tests/sram_scramble/faults/$name.sh" "$work/$name/rtl" > "$logs/$name.build.log" 2>&1; then
        echo "NOT RUN $name: its bad input was not built, see $logs/$name.build.log"
        missed="$missed $name"
        continue
    fi
    read -r -a run_list <<< "$runs"
    FAULT_LOGS=$logs tests/own_faults/expect_fail.sh "$name" '^FAIL sram-scramble-tests: [0-9]+ of [0-9]+ runs failed on ' "$reason" \
        tests/sram_scramble/run.sh "$work/$name/rtl" "$work/$name/work" "${run_list[@]}" || missed="$missed $name"
    grep -E '^FAIL (gating|locked) ' "$logs/$name.log" | head -n 1 | sed 's/^/    /'
done <<'FAULTS'
slice_late;^FAIL gating sram_readback \(zeros\): FAIL sram_readback: .*(SRAM READ|memory [0-9] row|feedback row [0-9]+ reads);gating:sram_readback
jacobian_row_late;^FAIL locked iteration \(zeros\): BENCH FAIL: test iteration;locked:iteration
FAULTS

[ -z "$missed" ] || { echo "FAIL sram-scramble-tests-faults: no failing verdict on a bad input from:$missed"; exit 1; }
echo "PASS sram-scramble-tests-faults"
