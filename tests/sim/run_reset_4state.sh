#!/usr/bin/env bash
# Four-state Icarus run of the RTL after reset. Passes only on a last line of RESET4 PASS.
set -u
cd "$(dirname "$0")/../.."
out=${1:-build/sim/reset_4state}
rtl_list=${2:-}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "RESET4 FAIL: iverilog not found"; exit 1; }

if [ -z "$rtl_list" ]; then
    rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || { echo "RESET4 FAIL: design.json unreadable"; exit 1; }
else
    rtl=$(cat "$rtl_list")
fi

if ! iverilog -g2012 -o "$out/reset_4state.vvp" -s reset_4state_tb $rtl tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v \
        tests/sim/icg_model.v tests/sim/reset_4state_tb.sv >"$out/compile.log" 2>&1; then
    cat "$out/compile.log"
    echo "RESET4 FAIL: compile"
    exit 1
fi
timeout 600 vvp -n "$out/reset_4state.vvp" >"$out/run.log" 2>&1
cat "$out/run.log"
last=$(grep -v '^\s*$' "$out/run.log" | grep -v 'VCD\|finish called' | tail -n 1)
[ "$last" = "RESET4 PASS" ]
