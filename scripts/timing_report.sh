#!/usr/bin/env bash
# Aged and fresh timing, transition and the clock layer share of a database, in every mode.
set -u
cd "$(dirname "$0")/.."
database=${1:-build/flow/final.odb}
out=${2:-build/report}
spef=${3:-}
config=${REPORT_CONFIG:-signoff/narew_acl.toml}
cores=${NUM_CORES:-8}
corners="SS FF"
required_modes="func shift"
mkdir -p "$out"
status=0

# INPUTS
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

# MODES
# Modes and their constraints are taken from the sign-off configuration, so that the report
# times what sign-off times. One line per mode: the name, then its SDC files.
modes=$(python3 - "$config" <<'EOF'
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    config = tomllib.load(file)
for mode in config.get("mode", []):
    other = sorted(set(mode) - {"name", "sdc"})
    if other:
        sys.exit(f"mode {mode.get('name')} has settings the report does not apply: {', '.join(other)}")
    print(mode["name"], *mode["sdc"])
EOF
) || { echo "FAIL modes of $config not read"; exit 1; }
for mode in $required_modes; do
    if ! grep -q "^$mode " <<< "$modes"; then
        echo "FAIL mode $mode missing from $config"
        status=1
    fi
done
while read -r mode sdc; do
    for file in $sdc; do
        if [ ! -f "$file" ]; then
            echo "FAIL mode $mode: missing constraints $file"
            status=1
        fi
    done
done <<< "$modes"
[ $status -eq 0 ] || exit 1
first_mode=$(head -n 1 <<< "$modes" | cut -d ' ' -f 1)

# SESSIONS
# One session for each mode and corner. The first mode at a corner extracts the
# parasitics, and the other modes read its SPEF.
run_corner() {
    local corner=$1 corner_spef=$spef mode sdc
    if [ -z "$corner_spef" ]; then
        rm -f "$out/parasitics_$corner.spef"
    fi
    while read -r mode sdc; do
        REPORT_ODB=$database REPORT_CORNER=$corner REPORT_MODE=$mode REPORT_SDC=$sdc REPORT_OUT=$out \
        REPORT_SPEF=$corner_spef REPORT_LAYERS=$([ "$corner $mode" = "SS $first_mode" ] && echo 1 || echo 0) \
            timeout "${REPORT_TIMEOUT:-3600}" openroad -exit -no_splash -threads "$threads" scripts/timing_report.tcl \
            > "$out/timing_${mode}_$corner.log" 2>&1
        corner_spef=${corner_spef:-$out/parasitics_$corner.spef}
    done <<< "$modes"
}

# Two sessions at once share the thread count.
if [ "$cores" -ge 2 ]; then
    threads=$((cores / 2))
    run_corner SS &
    run_corner FF &
    wait
else
    threads=1
    for corner in $corners; do
        run_corner "$corner"
    done
fi

# SUMMARY
# Every check of every mode and corner must have exactly one line of the expected form.
number='[-+]?[0-9]+\.[0-9]'
checks=0
failed=0
while read -r mode sdc; do
    for corner in $corners; do
        log=$out/timing_${mode}_$corner.log
        if [ ! -f "$log" ]; then
            echo "FAIL $mode $corner: no log $log"
            status=1
            continue
        fi
        if grep -E "^FAIL $mode $corner: " "$log"; then
            status=1
        fi
        grep -E "^TIMING $mode $corner " "$log"
        forms=(
            "endpoints: [0-9]+ unconstrained(, [0-9]+ clock-gate SE pins left out)?(, such as .+)?"
            "setup: worst $number ps \\([^()]+\\), [0-9]+ failing endpoints, total $number ps"
            "hold: worst $number ps \\([^()]+\\), [0-9]+ failing endpoints, total $number ps"
            "data transition: worst $number ps at [^ ]+, [0-9]+ pins over [0-9]+ ps"
            "clock transition: worst $number ps at [^ ]+, [0-9]+ pins over [0-9]+ ps"
        )
        if [ "$corner $mode" = "SS $first_mode" ]; then
            forms+=("clock layers: $number% of $number um on M6 and M7 \\(at least [0-9]+%\\), [0-9]+ trunk nets(, M[0-9]+ $number um)+")
        fi
        for form in "${forms[@]}"; do
            check=${form%%:*}
            lines=$(grep -E "^(PASS|FAIL) $mode $corner $check: " "$log")
            checks=$((checks + 1))
            if [ -z "$lines" ]; then
                echo "FAIL $mode $corner $check: no result in $log"
                failed=$((failed + 1))
            elif [ "$(wc -l <<< "$lines")" -ne 1 ]; then
                echo "FAIL $mode $corner $check: more than one result in $log"
                failed=$((failed + 1))
            elif ! grep -qE "^(PASS|FAIL) $mode $corner $form\$" <<< "$lines"; then
                echo "FAIL $mode $corner $check: line not understood: $lines"
                failed=$((failed + 1))
            else
                echo "$lines"
                [[ $lines == PASS* ]] || failed=$((failed + 1))
            fi
        done
        bad_groups=$(grep -E '^GROUP ' "$log" | grep -vE "^GROUP $mode $corner (setup|hold) [^:]+: (no path|worst $number ps, [0-9]+ failing endpoints, from [^ ]+ to [^ ]+)\$")
        if [ -n "$bad_groups" ]; then
            echo "FAIL $mode $corner: path group line not understood: $(head -n 1 <<< "$bad_groups")"
            status=1
        fi
        if ! grep -qE "^timing report $mode $corner: [0-9]+ failed\$" "$log"; then
            echo "FAIL $mode $corner: session did not finish (see $log)"
            status=1
        fi
    done
done <<< "$modes"
[ $failed -eq 0 ] || status=1
echo "timing report: $checks checks, $failed failed, reports in $out"
exit $status
