#!/usr/bin/env bash
# Clock insertion, spread and clock transition of a database at SS, against the specification's limits.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/flow/cts.odb}
log=${2:-build/report/clock_tree_check.log}
mkdir -p "$(dirname "$log")"
CLOCK_CHECK_ODB=$database openroad -exit -no_splash -threads "${NUM_CORES:-8}" \
    scripts/clock_tree_check.tcl > "$log" 2>&1
status=$?
grep -E '^(CLOCK CHECK|PASS|FAIL)' "$log"
if ! grep -q '^clock tree check: 0 failed' "$log"; then
    grep -q -e '^clock tree check:' -e '^FAIL' "$log" || echo "FAIL clock tree check did not finish (see $log)"
    status=1
fi
exit $status
