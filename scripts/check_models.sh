#!/usr/bin/env bash
# Usage: scripts/check_models.sh CORNER VIEW_DIR [LIB EARLY_LIB|none [OUT]]
set -u
cd "$(dirname "$0")/.."
corner=${1:-}
view_dir=${2:-}
lib=${3:-$view_dir/narew_acl_$corner.lib}
early_lib=${4:-$view_dir/narew_acl_${corner}_early.lib}
out=${5:-$view_dir/../model_check}
[ "$early_lib" = none ] && early_lib=""
limit=5.0

# INPUTS
if [ "$corner" != SS ] && [ "$corner" != FF ] || [ -z "$view_dir" ]; then
    echo "FAIL usage: scripts/check_models.sh SS|FF VIEW_DIR [LIB EARLY_LIB|none [OUT]]"
    exit 1
fi
for tool in sta tclsh timeout; do
    if ! command -v $tool > /dev/null; then
        echo "FAIL $tool not found"
        exit 1
    fi
done
mkdir -p "$out"
rm -f "$out"/check_{model,netlist}_$corner.log "$out/model_check_$corner.txt"

# TIMING RUNS
# The test top is timed once with the model and once with the block's netlist and SPEF.
pids=()
for view in model netlist; do
    CHECK_CORNER=$corner CHECK_VIEW=$view CHECK_VIEW_DIR=$view_dir CHECK_LIB=$lib CHECK_EARLY_LIB=$early_lib CHECK_OUT=$out \
        timeout "${CHECK_TIMEOUT:-1800}" sta -no_splash -threads 1 -exit scripts/check_models.tcl \
        > "$out/check_${view}_$corner.log" 2>&1 &
    pids+=($!)
done
status=0
for pid in "${pids[@]}"; do
    wait "$pid" || status=1
done
for view in model netlist; do
    log=$out/check_${view}_$corner.log
    if grep -E '^FAIL|^Error' "$log" || ! grep -q "^check $view $corner: [0-9]* ports timed\$" "$log"; then
        echo "FAIL the $view run at $corner did not finish, see $log"
        status=1
    fi
done
[ $status -eq 0 ] || exit 1

# COMPARISON
COMPARE_OUT=$out COMPARE_CORNER=$corner COMPARE_LIMIT=$limit tclsh <<'EOF'
set out $env(COMPARE_OUT)
set corner $env(COMPARE_CORNER)
set limit $env(COMPARE_LIMIT)

# scan_en is held by case analysis and reg_addr[1:0] reach no cell, so neither has an arc.
# The resets are bounded without clock latency and have no hold check in either run.
set exempt {scan_en reg_addr[0] reg_addr[1]}
set no_hold {core_rst_n reg_rst_n}
set groups {
    {hdr_valid hdr_meta hdr_len hdr_tag}
    {hdr_ready}
    {vrd_ready}
    {vrd_valid vrd_action vrd_label vrd_tag}
    {reg_req reg_we reg_addr reg_wdata}
    {reg_ack reg_rdata reg_irq}
    {core_rst_n reg_rst_n}
    {scan_in}
    {scan_out}
}

set failures {}
foreach view {model netlist} {
    set log [open $out/check_${view}_$corner.log]
    while {[gets $log line] >= 0} {
        if {![string match "SLACK *" $line]} continue
        if {![regexp {^SLACK (\S+) (input|output) (none|-?\d+\.\d+) (none|-?\d+\.\d+)$} $line -> label direction setup hold]} {
            lappend failures "line not understood in check_${view}_$corner.log: $line"
            continue
        }
        set port [expr {[regexp {^(.+)_(\d+)$} $label -> base bit] ? "$base\[$bit\]" : $label}]
        dict set slacks $port $view [list $setup $hold]
        dict set directions $port $direction
    }
    close $log
}

proc base_name {port} {
    regsub {\[\d+\]$} $port {} base
    return $base
}

set worst [dict create]
set compared 0
dict for {port views} $slacks {
    if {![dict exists $views model] || ![dict exists $views netlist]} {
        lappend failures "$port is timed in one run only"
        continue
    }
    lassign [dict get $views model] model_setup model_hold
    lassign [dict get $views netlist] netlist_setup netlist_hold
    if {$port in $exempt} {
        if {$netlist_setup ne "none" || $netlist_hold ne "none"} {
            lappend failures "$port is exempt, but the netlist run finds paths through it (setup $netlist_setup, hold $netlist_hold)"
        }
        continue
    }
    set group ""
    foreach members $groups {
        if {[base_name $port] in $members} {
            set group $members
        }
    }
    if {$group eq ""} {
        lappend failures "$port belongs to no port group"
        continue
    }
    foreach check {setup hold} model [list $model_setup $model_hold] netlist [list $netlist_setup $netlist_hold] {
        if {$check eq "hold" && $port in $no_hold} {
            if {$model ne "none" || $netlist ne "none"} {
                lappend failures "$port has a hold check (model $model, netlist $netlist) where none is expected"
            }
            continue
        }
        if {$model eq "none" || $netlist eq "none"} {
            lappend failures "$port $check: model $model, netlist $netlist (no arc or no path)"
            continue
        }
        set difference [expr {$model - $netlist}]
        if {abs($difference) > $limit} {
            lappend failures [format "%s %s: model %.2f ps, netlist %.2f ps, difference %+.2f ps" $port $check $model $netlist $difference]
        }
        if {![dict exists $worst $group $check] || abs($difference) > abs([lindex [dict get $worst $group $check] 0])} {
            dict set worst $group $check [list $difference $port]
        }
        incr compared
    }
}

set output [open $out/model_check_$corner.txt w]
foreach members $groups {
    foreach check {setup hold} {
        if {![dict exists $worst $members $check]} continue
        lassign [dict get $worst $members $check] difference port
        set line [format "GROUP %s %s %s: %+.2f ps at %s" $corner [join $members ,] $check $difference $port]
        puts $line
        puts $output $line
    }
}
foreach failure $failures {
    puts "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "failed" : "passed"}]
set line "model check $corner: $verdict, $compared checks on [dict size $slacks] ports within $limit ps, [llength $failures] failures"
puts $line
puts $output $line
close $output
exit [expr {[llength $failures] > 0}]
EOF
