#!/usr/bin/env bash
# Runs the CI steps in order, logs each under build/ci/ and prints one line per step.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
jobs=${NUM_CORES:-8}
passed=0
failed=0

step() {
    local name=$1
    shift
    local start=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        passed=$((passed + 1))
        echo "PASS $name ($((SECONDS - start)) s)"
    else
        failed=$((failed + 1))
        echo "FAIL $name ($((SECONDS - start)) s), last lines of build/ci/$name.log:"
        tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
    fi
}

# FUNCTION
step signoff_function signoff run signoff/narew_acl.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci_function
step model_tests python3 -m pytest -q model
step reset_4state make reset-sim

# FLOW THROUGH GLOBAL PLACEMENT
step flow make flow-ci NUM_CORES="$jobs"
step flow_checks make flow-checks NUM_CORES="$jobs"
step signoff_early signoff run signoff/narew_acl.toml --early build/flow/place.odb -j "$jobs" --out build/signoff/ci_early
step floorplan_rules make floorplan-check

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
