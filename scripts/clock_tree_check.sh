#!/usr/bin/env bash
# Clock insertion, spread and clock transition of a database at SS, against the specification's limits.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/flow/cts.odb}
log=${2:-build/report/clock_tree_check.log}
spef=${3:-}
out=$(dirname "$log")
mkdir -p "$out"
if [ ! -f "$database" ]; then
    echo "FAIL missing database $database"
    exit 1
fi
if [ -n "$spef" ] && [ ! -f "$spef" ]; then
    echo "FAIL missing parasitics $spef"
    exit 1
fi
if ! command -v openroad > /dev/null; then
    echo "FAIL openroad not found"
    exit 1
fi

# A routed database without a SPEF is extracted into the log's folder.
CLOCK_CHECK_ODB=$database CLOCK_CHECK_SPEF=$spef CLOCK_CHECK_OUT=$out \
    timeout "${CLOCK_CHECK_TIMEOUT:-3600}" openroad -exit -no_splash -threads "${NUM_CORES:-8}" \
    scripts/clock_tree_check.tcl > "$log" 2>&1
status=$?
grep -E '^(CLOCK CHECK|PASS|FAIL)' "$log"
if ! grep -q '^clock tree check: 0 failed' "$log"; then
    grep -q -e '^clock tree check:' -e '^FAIL' "$log" || echo "FAIL clock tree check did not finish (see $log)"
    status=1
fi
exit $status
