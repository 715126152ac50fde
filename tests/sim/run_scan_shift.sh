#!/usr/bin/env bash
# Shifts a random stream through every scan chain of a stitched netlist with cell models
# made from the kit's Liberty functions. Passes only on a last line of SCAN SHIFT PASS.
set -u
cd "$(dirname "$0")/../.."
netlist=${1:-build/flow/stitch.v}
chains=${2:-build/flow/scan_chains.txt}
out=${3:-build/sim/scan_shift}
seed=${SCAN_SEED:-1}
mkdir -p "$out"
fail() { echo "SCAN SHIFT FAIL: $1"; exit 1; }

for tool in yosys iverilog vvp python3; do
    command -v $tool >/dev/null || fail "$tool not found"
done
for file in "$netlist" "$chains" tests/sim/icg_model.v tests/sim/scan_shift_bench.py \
        tb/models/fakeram_256x128.v tb/models/fakeram_256x64.v; do
    [ -s "$file" ] || fail "$file missing or empty"
done

# CELL MODELS
# Every standard cell of the three flavours from its Liberty function. The clock gate has
# no function there and comes from its own model.
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
libs=()
for vt in LVT RVT SLVT; do
    for group in AO INVBUF OA SEQ SIMPLE; do
        lib=$(ls $lib_dir/asap7sc7p5t_${group}_${vt}_TT_nldm_*.lib* 2>/dev/null | head -n 1)
        [ -n "$lib" ] || fail "no TT Liberty for $group $vt in $lib_dir"
        plain=$out/$(basename "${lib%.gz}")
        if [[ $lib == *.gz ]]; then zcat "$lib" > "$plain"; else cp "$lib" "$plain"; fi
        libs+=("$plain")
    done
done
reads=$(printf 'read_liberty -ignore_miss_func %s; ' "${libs[@]}")
yosys -q -p "$reads delete ICG*; write_verilog -noattr $out/cells.v" > "$out/cells.log" 2>&1 ||
    { tail -n 20 "$out/cells.log"; fail "cell models"; }

# BENCH
python3 tests/sim/scan_shift_bench.py "$chains" "$netlist" "$seed" "$out/scan_shift_tb.v" ||
    fail "bench generation"

# RUN
if ! iverilog -g2012 -o "$out/scan_shift.vvp" -s scan_shift_tb "$out/scan_shift_tb.v" "$netlist" \
        "$out/cells.v" tests/sim/icg_model.v tests/sim/tap_model.v tb/models/fakeram_256x128.v \
        tb/models/fakeram_256x64.v > "$out/compile.log" 2>&1; then
    grep -v 'warning' "$out/compile.log" | head -n 20
    fail "compile"
fi
grep -i 'error' "$out/compile.log" && fail "compile reported errors"
timeout 1800 vvp -n "$out/scan_shift.vvp" > "$out/run.log" 2>&1
status=$?
tail -n 25 "$out/run.log"
[ $status -eq 0 ] || fail "simulator exit status $status"
last=$(grep -v '^\s*$' "$out/run.log" | grep -v 'finish called' | tail -n 1)
[[ $last == "SCAN SHIFT PASS"* ]] || fail "no pass line"
