#!/usr/bin/env bash
# Runs the CI steps, logs each under build/ci/ and prints one line per step.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.status build/ci/*.log
start=$SECONDS

# THREADS
# NUM_CORES is split between the flow and the function checks, which run side by side.
# The flow keeps the Makefile's default of 8 where the total allows, as a main run does.
cores=${NUM_CORES:-8}
if [ "$cores" -ge 12 ]; then
    flow_cores=8
else
    flow_cores=$(((cores + 1) / 2))
fi
check_cores=$((cores - flow_cores))
[ "$check_cores" -ge 1 ] || check_cores=1
echo "threads: flow $flow_cores, checks $check_cores"

# Runs one step into its own log and leaves its verdict and seconds in a status file.
step() {
    local name=$1
    shift
    local begin=$SECONDS
    if "$@" >"build/ci/$name.log" 2>&1; then
        echo "PASS $((SECONDS - begin))" >"build/ci/$name.status"
    else
        echo "FAIL $((SECONDS - begin))" >"build/ci/$name.status"
    fi
}

# Prints and counts the steps in order. A step that left no status has failed.
passed=0
failed=0
report() {
    local name verdict seconds
    for name in "$@"; do
        if [ ! -s "build/ci/$name.status" ]; then
            failed=$((failed + 1))
            echo "FAIL $name (not run)"
            continue
        fi
        read -r verdict seconds <"build/ci/$name.status"
        if [ "$verdict" = PASS ]; then
            passed=$((passed + 1))
            echo "PASS $name ($seconds s)"
        else
            failed=$((failed + 1))
            echo "FAIL $name ($seconds s), last lines of build/ci/$name.log:"
            tail -n 30 "build/ci/$name.log" | sed 's/^/    /'
        fi
    done
}

# FUNCTION CHECKS BESIDE THE FLOW THROUGH GLOBAL PLACEMENT
(
    export NUM_CORES=$check_cores
    step signoff_function signoff run signoff/narew_acl.toml --only lock,design,bench,coverage,mutants -j "$check_cores" --out build/signoff/ci_function
    step model_tests python3 -m pytest -q model
    step reset_4state make reset-sim
) &
function_checks=$!
step flow make flow-ci NUM_CORES="$flow_cores"
wait "$function_checks"
report signoff_function model_tests reset_4state flow

# CHECKS OF THE PLACED DATABASE
# They run only on a database that this run's flow step made. Make is told with -o to take
# it as it is, since two makes at once would rewrite the flow's content stamps together and
# could start a stage again.
placed=build/flow/place.odb
if grep -q '^PASS' build/ci/flow.status; then
    step flow_checks make -j2 -o "$placed" flow-checks NUM_CORES="$flow_cores" &
    step signoff_early signoff run signoff/narew_acl.toml --early "$placed" -j "$check_cores" --out build/signoff/ci_early &
    step floorplan_rules make -o "$placed" floorplan-check &
    wait
fi
report flow_checks signoff_early floorplan_rules

echo "wall time $((SECONDS - start)) s"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
