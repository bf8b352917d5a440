#!/usr/bin/env bash
# Runs the gating bench on release 1.0's RTL, which must pass, and on copies of it with one
# deliberate fault each from tests/gating/faults, each of which its case must fail.
# Usage: tests/gating/faults.sh WORK_FOLDER [RELEASE_COMMIT]
set -uo pipefail
cd "$(dirname "$0")/../.."

work=${1:?work folder}
release=${2:-846a997}
logs=$work/logs
mkdir -p "$logs"

fail() {
    echo "FAIL gating-tests-faults: $*"
    exit 1
}

# RELEASE 1.0
# The patches are written against the release's RTL, so it comes from the release commit
# and not from the working tree.
command -v patch >/dev/null || fail "patch is not installed"
rm -rf "$work/base"
mkdir -p "$work/base/rtl"
files=$(git ls-tree --name-only "$release" rtl/) || fail "no commit $release"
for file in $files; do
    git show "$release:$file" > "$work/base/$file" || fail "can't read $file at $release"
done

echo "== clean"
tests/gating/run.sh "$work/base/rtl" "$work/clean" > "$logs/clean.log" 2>&1
tail -n 1 "$logs/clean.log"
grep -q '^PASS gating-tests: ' "$logs/clean.log" || fail "the bench does not pass on release 1.0's RTL, see $logs/clean.log"

# FAULTS
# Each line: patch name, the case that must fail, and what its failing line must say.
missed=""
while read -r name case reason; do
    [ -n "$name" ] || continue
    echo "== $name"
    copy=$work/$name
    rm -rf "$copy"
    mkdir -p "$copy"
    cp -r "$work/base/rtl" "$copy/rtl"
    if ! patch -s -p1 -d "$copy" < "tests/gating/faults/$name.patch" > "$logs/$name.patch.log" 2>&1; then
        echo "NOT RUN $name: the patch does not apply, see $logs/$name.patch.log"
        missed="$missed $name"
        continue
    fi
    FAULT_LOGS=$logs tests/own_faults/expect_fail.sh "$name" '^FAIL gating-tests: ' "^FAIL $case: $reason" \
        tests/gating/run.sh "$copy/rtl" "$copy/work" "$case" || missed="$missed $name"
    grep -E "^FAIL $case: " "$logs/$name.log" | head -n 1 | sed 's/^/    /'
done <<'FAULTS'
weights_late swap_pair .*on the wrong bank
damping_unreset reset_no_swap .*READ of 0x0005
release_write_lost release_write .*(READ of|DAC lanes)
gain_opens_damping readback_all .*READ of 0x0005
fifo_first_word_lost fifo_gap (.*failed with cause 1|.*feedback rows after the stretch: memory 2 row 0 )
sram_gate_late sram_readback .*(SRAM READ|memory [0-9] row|feedback row [0-9]+ reads)
FAULTS

[ -z "$missed" ] || fail "no failing verdict on a bad input from:$missed"
echo "PASS gating-tests-faults"
