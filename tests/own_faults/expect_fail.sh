#!/usr/bin/env bash
# Usage: tests/own_faults/expect_fail.sh NAME VERDICT REASON COMMAND...
# Runs an own check on its bad input, with the log in FAULT_LOGS. It passes only when
# the check exits non-zero with its own failing verdict (VERDICT, matched on the last
# line) and the log shows the fault (REASON). A run that ended without a verdict, such
# as a simulation that stopped early, counts as not run.
set -uo pipefail

name=$1
verdict=$2
reason=$3
shift 3
logs=${FAULT_LOGS:-build/own-faults/logs}
log=$logs/$name.log
mkdir -p "$logs"

"$@" > "$log" 2>&1
status=$?
last=$(tail -n 1 "$log")

if [ "$status" -eq 0 ]; then
    echo "MISSED $name: passed its bad input ($last)"
    exit 1
fi
if ! grep -Eq -- "$verdict" <<< "$last" || ! grep -Eq -- "$reason" "$log" || grep -q 'no verdict' "$log"; then
    echo "NOT RUN $name: exit status $status without its failing verdict, see $log"
    tail -n 3 "$log" | sed 's/^/    /'
    exit 1
fi
echo "caught $name: $last"
