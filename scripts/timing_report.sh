#!/usr/bin/env bash
# Aged and fresh timing and the clock layer share of a database, one corner per session.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/flow/place.odb}
out=${2:-build/report}
mkdir -p "$out"
status=0
for corner in SS FF; do
    REPORT_ODB=$database REPORT_CORNER=$corner REPORT_OUT=$out openroad -exit -no_splash -threads "${NUM_CORES:-8}" \
        scripts/timing_report.tcl > "$out/timing_$corner.log" 2>&1 || status=1
    grep -E '^(TIMING|PARASITICS|CLOCK LAYERS|FAIL|    M[0-9])' "$out/timing_$corner.log"
    grep -q "^timing report $corner:" "$out/timing_$corner.log" || { echo "FAIL $corner session did not finish"; status=1; }
done
exit $status
