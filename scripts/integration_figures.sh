#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
run=${1:-}
build=${2:-build}
out=${3:-$build/report/integration}
report=${4:-}
cores=${NUM_CORES:-8}
corners="SS FF"

# INPUTS
if [ -z "$run" ]; then
    echo "FAIL no run named: scripts/integration_figures.sh RUN [BUILD] [OUT] [REPORT]"
    exit 1
fi
status=0
inputs=("$build/flow/final.odb" "$build/flow/scan_chains_cts.txt")
for corner in $corners; do
    inputs+=("$build/flow/views/narew_acl_$corner.lib" "$build/flow/views_func_$corner.sdc"
             "$build/flow/model_check/model_check_$corner.txt")
    if [ -n "$report" ]; then
        inputs+=("$report/parasitics_$corner.spef")
    fi
done
for file in "${inputs[@]}"; do
    if [ ! -f "$file" ]; then
        echo "FAIL missing input $file"
        status=1
    fi
done
for tool in openroad python3; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1
mkdir -p "$out"
for name in {block,model}_{SS,FF}.log {clocks,port_budgets,model_check,scan_chains,macro_pins,bounded_paths}.rst; do
    rm -f "$out/$name"
done

# SESSIONS
# Each corner takes two sessions, one after the other: the block as the timing report loads
# it, then the block under the constraints the models were written from. The second cannot
# share the first's session, because OpenSTA removes no driving cell and replaces no input
# delay that has a reference pin. Without the timing report's SPEF the first session
# extracts one, which the second reads.
for corner in $corners; do
    spef=${report:+$report/parasitics_$corner.spef}
    for part in block model; do
        log=$out/${part}_$corner.log
        FIGURES_CORNER=$corner FIGURES_PART=$part FIGURES_BUILD=$build FIGURES_OUT=$out FIGURES_SPEF=$spef \
            timeout "${FIGURES_TIMEOUT:-3600}" openroad -exit -no_splash -threads "$cores" scripts/integration_figures.tcl \
            > "$log" 2>&1
        if grep -E '^FAIL' "$log" || ! grep -q "^figures $part $corner: done\$" "$log"; then
            grep -q -E '^FAIL' "$log" || echo "FAIL $part $corner: session did not finish (see $log)"
            echo "integration figures: stopped at $part $corner, no fragment written"
            exit 1
        fi
        spef=${spef:-$out/parasitics_$corner.spef}
    done
done

# FRAGMENTS
# Every line of a known kind must have its exact form, and every section must be there at
# both corners, before any fragment is written.
python3 - "$out" "$run" "$build/flow/model_check" <<'EOF'
import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
run = sys.argv[2]
model_check = Path(sys.argv[3])
corners = ["SS", "FF"]
number = r"-?\d+\.\d+"
slack = r"[-+]\d+\.\d"
forms = {
    "CLOCK": rf"CLOCK (SS|FF) (\S+): (\d+) pins, (\d+) macros, late ({number}) to ({number}) ps, "
             rf"early ({number}) to ({number}) ps, mean ({number}) ps",
    "PORTS": rf"PORTS (SS|FF) (.+?): clock (\S+), (input|output) delay ({number}) ps, "
             rf"setup ({slack}) ps from (\S+) to (\S+), hold ({slack}) ps from (\S+) to (\S+)",
    "MACRO": rf"MACRO (SS|FF) (setup|hold): ({slack}) ps at (\S+) from (\S+)",
    "BOUND": rf"BOUND (SS|FF) (all|core_clk to reg_clk|reg_clk to core_clk): ({slack}) ps from (\S+) to (\S+)",
    "CHAIN": rf"CHAIN (\d+): (\S+), (\d+) flops, scan_in y ({number}) um, scan_out y ({number}) um, "
             rf"(true data|inverted), (\d+) buffers",
    "VIEW": rf"VIEW (SS|FF) (\S+): capacitance ({number}) fF, clock tree path ({number}) to ({number}) ps rising",
}
key_fields = {"CLOCK": [1], "PORTS": [1], "MACRO": [1], "BOUND": [1], "CHAIN": [0], "VIEW": [1]}
failures = []
found = {kind: {} for kind in forms}

for corner in corners:
    for part in ["block", "model"]:
        log = out / f"{part}_{corner}.log"
        for line in log.read_text(errors="replace").splitlines():
            kind = line.split(" ", 1)[0]
            if kind not in forms:
                continue
            match = re.fullmatch(forms[kind], line)
            if not match:
                failures.append(f"line not understood in {log}: {line}")
                continue
            fields = match.groups()
            line_corner = corner if kind == "CHAIN" else fields[0]
            if line_corner != corner:
                failures.append(f"{corner} line in {log} names {line_corner}: {line}")
                continue
            key = (corner,) + tuple(fields[k] for k in key_fields[kind])
            if key in found[kind]:
                failures.append(f"{kind} {' '.join(key)} reported twice in {log}")
            found[kind][key] = fields
            print(line)

# SECTIONS
def keys(kind, corner):
    return sorted(key[1:] for key in found[kind] if key[0] == corner)

required = {"CLOCK": [("core_clk",), ("reg_clk",)], "VIEW": [("core_clk",), ("reg_clk",)],
            "MACRO": [("hold",), ("setup",)],
            "BOUND": [("all",), ("core_clk to reg_clk",), ("reg_clk to core_clk",)]}
for corner in corners:
    for kind, expected in required.items():
        if keys(kind, corner) != expected:
            failures.append(f"{kind} at {corner}: found {keys(kind, corner)}, expected {expected}")
    if not keys("PORTS", corner) or keys("PORTS", corner) != keys("PORTS", corners[0]):
        failures.append(f"PORTS at {corner}: found {keys('PORTS', corner)}, expected those of {corners[0]}")

# Model check of make views: the worst difference of each port group and check
group_form = rf"GROUP (SS|FF) (\S+) (setup|hold): ([-+]\d+\.\d+) ps at (\S+)"
model_groups = {}
for corner in corners:
    path = model_check / f"model_check_{corner}.txt"
    verdict = None
    for line in path.read_text(errors="replace").splitlines():
        if line.startswith("GROUP "):
            match = re.fullmatch(group_form, line)
            if not match or match.group(1) != corner:
                failures.append(f"line not understood in {path}: {line}")
                continue
            model_groups[(corner, match.group(2), match.group(3))] = (match.group(4), match.group(5))
        elif line.startswith("model check "):
            verdict = line
    if verdict is None or not verdict.startswith(f"model check {corner}: passed"):
        failures.append(f"{path}: the model check did not pass ({verdict})")
    print(verdict)
if sorted(key[1:] for key in model_groups if key[0] == "SS") != sorted(key[1:] for key in model_groups if key[0] == "FF"):
    failures.append("the model check covers other port groups at SS than at FF")
chains = sorted(int(key[1]) for key in found["CHAIN"] if key[0] == "SS")
if not chains or chains != list(range(len(chains))) or keys("CHAIN", "FF"):
    failures.append(f"scan chains {chains} at SS, {keys('CHAIN', 'FF')} at FF: expected 0 to N at SS only")
if failures:
    for failure in failures:
        print(f"FAIL {failure}")
    sys.exit(1)

# TABLES
def simple_table(header, rows):
    widths = [max(len(row[k]) for row in [header] + rows) for k in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule]) + "\n"

def list_table(header, rows):
    text = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        for k, cell in enumerate(row):
            text.append(("   * -" if k == 0 else "     -") + (f" {cell}" if cell else ""))
    return "\n".join(text) + "\n"

def ps(value):
    return f"{float(value):,.1f}"

def signed(value):
    return f"{float(value):+,.1f}"

def budget(value):
    value = float(value)
    return f"{value:,.0f}" if value == int(value) else f"{value:,.1f}"

def literal(name):
    return f"``{name}``"

fragments = {}

# Clock arrival and the views' clock pins
rows = []
for clock in ["core_clk", "reg_clk"]:
    for corner in corners:
        _, _, pins, macros, late_low, late_high, early_low, early_high, mean = found["CLOCK"][(corner, clock)]
        rows.append([clock, corner, f"{int(pins):,}", f"{ps(late_low)} to {ps(late_high)}",
                     f"{ps(early_low)} to {ps(early_high)}", ps(mean), run])
text = simple_table(["Clock", "Corner", "Pins", "Late arrival (ps)", "Early arrival (ps)", "Mean (ps)", "Run"], rows)
rows = []
for clock in ["core_clk", "reg_clk"]:
    for corner in corners:
        _, _, capacitance, low, high = found["VIEW"][(corner, clock)]
        rows.append([clock, corner, f"{ps(low)} to {ps(high)}", f"{float(capacitance):.2f}", run])
text += "\n" + simple_table(["Clock", "View", "Clock tree path, rise (ps)", "Pin capacitance (fF)", "Run"], rows)
fragments["clocks.rst"] = text

# Port budgets
rows = []
for (corner, label), fields in found["PORTS"].items():
    if corner != "SS":
        continue
    _, _, clock, direction, delay, setup, setup_start, setup_end, _, _, _ = fields
    hold, hold_start, hold_end = found["PORTS"][("FF", label)][8:11]
    rows.append([", ".join(literal(port) for port in label.split()), clock,
                 budget(delay) if direction == "input" else "", budget(delay) if direction == "output" else "",
                 signed(setup), f"{literal(setup_start)} to {literal(setup_end)}",
                 signed(hold), f"{literal(hold_start)} to {literal(hold_end)}", run])
fragments["port_budgets.rst"] = list_table(
    ["Ports", "Clock", "Input delay (ps)", "Output delay (ps)", "Setup slack at SS (ps)", "Worst setup path at SS",
     "Hold slack at FF (ps)", "Worst hold path at FF", "Run"], rows)

# Timing models against the netlist on the test top
rows = []
for (corner, group, check), (difference, port) in model_groups.items():
    if corner != "SS":
        continue
    ff_difference, ff_port = model_groups[("FF", group, check)]
    rows.append([", ".join(literal(name) for name in group.split(",")), check,
                 signed(difference), literal(port), signed(ff_difference), literal(ff_port), run])
fragments["model_check.rst"] = list_table(
    ["Ports", "Check", "SS model less netlist (ps)", "SS worst port", "FF model less netlist (ps)",
     "FF worst port", "Run"], rows)

# Scan chains
rows = []
for index in chains:
    _, clock, flops, scan_in, scan_out, gives, _ = found["CHAIN"][("SS", str(index))]
    rows.append([str(index), clock, f"{int(flops):,}", scan_in, scan_out, gives, run])
fragments["scan_chains.rst"] = simple_table(
    ["Chain", "Clock", "Flops", "scan_in y (um)", "scan_out y (um)", "scan_out gives", "Run"], rows)

# Macro input pins
rows = []
for check, corner in [("setup", "SS"), ("hold", "SS"), ("hold", "FF")]:
    _, _, value, pin, start = found["MACRO"][(corner, check)]
    rows.append([f"{check} slack into the macro pins at {corner}", f"{signed(value)} ps ({literal(pin)})", run])
fragments["macro_pins.rst"] = list_table(["Figure", "Value", "Run"], rows)

# Bounded paths
rows = []
for paths, label in [("all", "every bounded path"), ("core_clk to reg_clk", "core_clk to reg_clk"),
                     ("reg_clk to core_clk", "reg_clk to core_clk")]:
    _, _, value, start, end = found["BOUND"][("SS", paths)]
    rows.append([label, signed(value), literal(start), literal(end), run])
fragments["bounded_paths.rst"] = list_table(["Paths", "Setup slack at SS (ps)", "Startpoint", "Endpoint", "Run"], rows)

for name, text in fragments.items():
    (out / name).write_text(text)
print(f"integration figures: {len(fragments)} fragments of {run} in {out}")
EOF
