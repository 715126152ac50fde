# Timing of one mode at one corner: aged at SS, fresh at FF. The SS session of the
# first mode also measures the clock layer share.
source flow/common.tcl

set mode $::env(REPORT_MODE)
set corner $::env(REPORT_CORNER)
set constraints $::env(REPORT_SDC)
set database $::env(REPORT_ODB)
set out $::env(REPORT_OUT)
set layer_share [expr {[info exists ::env(REPORT_LAYERS)] && $::env(REPORT_LAYERS) eq "1"}]
set data_slew_limit 90.0
set clock_slew_limit 50.0
set trunk_share_limit 90.0                     ;# percent of trunk wire on M6 and M7
set failures 0

# A missing input ends the session, so that the driver finds no closing line.
proc stop {text} {
    global mode corner
    puts "FAIL $mode $corner: $text"
    exit 1
}

proc verdict {failed} {
    global failures
    if {$failed} {
        incr failures
        return FAIL
    }
    return PASS
}

# INPUTS
if {$corner ni {SS FF}} {
    stop "unknown corner $corner"
}
if {![file isfile $database]} {
    stop "missing database $database"
}
if {![llength $constraints]} {
    stop "no constraints for the mode"
}
foreach file $constraints {
    if {![file isfile $file]} {
        stop "missing constraints $file"
    }
}
foreach file [corner_libraries $corner] {
    if {![file isfile $file]} {
        stop "missing $corner library $file"
    }
}
set spef ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    set spef $::env(REPORT_SPEF)
    if {![file isfile $spef]} {
        stop "missing parasitics $spef"
    }
}

# LOAD
read_corner_libraries $corner
read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) $mode
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]

# A built tree is timed with propagated clocks and the port budgets against the mean arrival.
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
if {$tree_buffers == 0} {
    stop "no clock tree in $database"
}
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# PARASITICS
# The timer takes extracted parasitics only from a SPEF. After extract_parasitics alone
# every net is unannotated and no wire is timed, so a routed database is extracted to a
# file for this corner and read back.
if {$spef ne ""} {
    set parasitics "extracted ($spef)"
} elseif {$routed_nets > 0} {
    set spef $out/parasitics_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set parasitics "extracted by OpenRCX"
} else {
    stop "no routed net in $database and no SPEF given"
}
read_spef $spef

# SCAN ENABLE
# OpenSTA passes no rising edge through a clock gate whose SE is held at 1, which leaves
# the gated registers untimed in shift mode, and the port budgets would then count from
# the mean arrival of the other registers alone. A constraints file that holds the scan
# enable port at 1 is therefore read from a run-time copy in which that line holds the pins
# that the port reaches through buffers instead: every scan flip-flop's SE is held at 1, as
# in shift, and the clock gates' SE pins are left free, so that the gated registers are
# clocked when the budgets are set. Paths from the port itself are not timed, as under the
# case analysis, and the free clock-gate SE pins are left out of the endpoint count.
set ::scan_flop_enable_pins {}
set gate_enable_pins [dict create]
set pending [list [[$block findBTerm $scan_enable_port] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set name [string map {\\ {}} [$inst getName]]/[[$iterm getMTerm] getName]
        if {[is_repeater $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[string match ICG* $master]} {
            dict set gate_enable_pins $name 1
        } elseif {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SE"} {
            lappend ::scan_flop_enable_pins $name
        } else {
            stop "$scan_enable_port reaches $name ($master), neither a scan flip-flop's SE nor a clock gate"
        }
    }
}
if {![llength $::scan_flop_enable_pins] || ![dict size $gate_enable_pins]} {
    stop "$scan_enable_port reaches [llength $::scan_flop_enable_pins] scan flip-flops and [dict size $gate_enable_pins] clock gates"
}
set held_form "^\\s*set_case_analysis\\s+1\\s+\\\[get_ports\\s+$scan_enable_port\\\]\\s*$"
set off_form "^\\s*set_case_analysis\\s+0\\s+\\\[get_ports\\s+$scan_enable_port\\\]\\s*$"
set scan_note ""
set sdc_files {}
foreach file $constraints {
    set input [open $file]
    set lines [split [read $input] \n]
    close $input
    set held [lsearch -all -regexp $lines $held_form]
    set off [lsearch -all -regexp $lines $off_form]
    set other [lsearch -all -regexp $lines "set_case_analysis.*$scan_enable_port"]
    if {[llength $other] != [llength $held] + [llength $off] || [llength $held] > 1} {
        stop "$file sets a case analysis on $scan_enable_port in a form the report does not copy"
    }
    if {[llength $held]} {
        set copy $out/[file rootname [file tail $file]]_pins.sdc
        set output [open $copy w]
        puts $output "# Run-time copy of $file by scripts/timing_report.tcl: the case analysis on"
        puts $output "# $scan_enable_port is held on the scan flip-flops' SE pins instead of the port."
        puts $output [join [lreplace $lines [lindex $held 0] [lindex $held 0] \
            "set_case_analysis 1 \[get_pins \$::scan_flop_enable_pins\]" \
            "set_false_path -from \[get_ports $scan_enable_port\]"] \n]
        close $output
        lappend sdc_files $copy
        set scan_note ", $scan_enable_port held at 1 on [llength $::scan_flop_enable_pins] scan flip-flops and left free on [dict size $gate_enable_pins] clock gates"
    } else {
        lappend sdc_files $file
    }
}

# The port budgets count from the mean clock arrival, so the constraints are read
# once the parasitics are in place. The SPEF is then read again, because the timer
# keeps the reduced net models from before the constraints' loads and drivers.
foreach file $sdc_files {
    read_sdc $file
}
read_spef $spef

# Recovery, removal and clock gating checks count, as in signoff.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# Every routed net must carry parasitics. A driver may stay bare only on a net without wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "parasitic annotation report not understood"
}
if {$partial > 0} {
    stop "$partial drivers with part of their loads without parasitics"
}
# A net without wire is ideal to the timer, so only one that reaches no load may stay bare.
proc net_loads {net} {
    set loads [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            incr loads
        }
    }
    return $loads
}

set bare_routed {}
set open_spare_outputs 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set term [$block findBTerm $name]
    set inst NULL
    if {$term eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> instance pin_name] && [set inst [$block findInst $instance]] ne "NULL"} {
        set term [$inst findITerm $pin_name]
    }
    if {$term eq "NULL"} {
        stop "parasitic annotation line not understood: $line"
    }
    set net [$term getNet]
    if {$net eq "NULL" && $inst ne "NULL" && [is_spare $inst]} {
        # A spare's output stays open until a metal-only change uses it: no net, nothing
        # to time. Any other driver without a net fails below.
        incr open_spare_outputs
    } elseif {$net eq "NULL" || [$net getWire] ne "NULL" || [net_loads $net]} {
        lappend bare_routed $name
    } else {
        puts "PARASITICS bare driver $name on [$net getName], a net without wire"
    }
}
if {[llength $bare_routed]} {
    stop "[llength $bare_routed] drivers of routed nets or of nets with loads and no wire without parasitics, such as [join [lrange $bare_routed 0 4] {, }]"
}
append parasitics ", [expr {$unannotated - $open_spare_outputs}] drivers bare on nets without wire, $open_spare_outputs open spare outputs ($spare_prefix*) without a net"
set aging [expr {$corner eq "SS" ? "aged" : "fresh"}]
puts "TIMING $mode $corner $aging, $parasitics, clocks propagated$scan_note, [join $constraints { }]"

# UNCONSTRAINED ENDPOINTS
# A register that no clock edge reaches drops out of every path group, so its endpoints
# are counted here.
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints
set found [split [string trim [sta::redirect_string_end]] \n]
if {![llength $found]} {
    set open_endpoints 0
} elseif {![regexp {There are (\d+) unconstrained endpoints} [lindex $found 0] -> open_endpoints]} {
    stop "unconstrained endpoint report not understood: [lindex $found 0]"
}
set open_pins [lmap line [lrange $found 1 end] {string trim $line}]
if {[llength $open_pins] != $open_endpoints} {
    stop "unconstrained endpoint report lists [llength $open_pins] pins for $open_endpoints"
}

# The clock gates' SE pins, left free above, are constant under the case analysis, so
# they are left out.
set scan_note_endpoints ""
if {$scan_note ne ""} {
    set open_pins [lmap name $open_pins {expr {[dict exists $gate_enable_pins $name] ? [continue] : $name}}]
    set scan_note_endpoints ", [expr {$open_endpoints - [llength $open_pins]}] clock-gate SE pins left out"
    set open_endpoints [llength $open_pins]
}
puts [format "%s %s %s endpoints: %d unconstrained%s%s" [verdict [expr {$open_endpoints > 0}]] $mode $corner \
    $open_endpoints $scan_note_endpoints [expr {[llength $open_pins] ? ", such as [join [lrange $open_pins 0 2] {, }]" : ""}]]

# SLACK BY PATH GROUP
# Each clock is a path group of its own, beside the timer's groups for maximum delay
# exceptions, recovery and removal, and clock gating.
set path_report $out/paths_${mode}_$corner.rpt
set groups [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
set clocks [lmap clock [all_clocks] {get_property $clock full_name}]
if {![llength $clocks]} {
    stop "no clock defined by [join $constraints { }]"
}
file delete $path_report
foreach {check kind} {setup max hold min} {
    set worst_group ""
    set worst_group_slack ""
    foreach group $groups {
        set ends [find_timing_paths -path_group [list $group] -path_delay $kind -group_path_count 1]
        if {![llength $ends]} {
            if {$group in $clocks} {
                puts "GROUP $mode $corner $check $group: no path"
            }
            continue
        }
        set end [lindex $ends 0]
        set slack [sta::time_sta_ui [$end slack]]
        set start [get_full_name [get_property $end startpoint]]
        set finish [get_full_name [get_property $end endpoint]]
        set violators [find_timing_paths -path_group [list $group] -path_delay $kind \
            -group_path_count $sta::group_path_count_max -endpoint_path_count 1 -slack_max 0]
        set failing 0
        foreach violator $violators {
            if {[$violator slack] < 0} {
                incr failing
            }
        }
        puts [format "GROUP %s %s %s %s: worst %+.1f ps, %d failing endpoints, from %s to %s" \
            $mode $corner $check $group $slack $failing $start $finish]
        if {$worst_group eq "" || $slack < $worst_group_slack} {
            set worst_group $group
            set worst_group_slack $slack
        }

        sta::redirect_file_append_begin $path_report
        puts "# $mode $corner $aging $check, path group $group"
        report_checks -path_group [list $group] -path_delay $kind -group_path_count 1 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1
        sta::redirect_file_end
    }

    set worst [sta::time_sta_ui [sta::worst_slack_cmd $kind]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $kind]]
    set failing [sta::endpoint_violation_count $kind]
    if {$worst_group eq ""} {
        puts "FAIL $mode $corner: no constrained path for $check"
        incr failures
        continue
    }
    # The groups' worst paths must account for the timer's worst slack.
    if {abs($worst - $worst_group_slack) > 0.05} {
        puts [format "FAIL %s %s: worst %s slack %.1f ps, but %.1f ps over the path groups" \
            $mode $corner $check $worst $worst_group_slack]
        incr failures
    }
    puts [format "%s %s %s %s: worst %+.1f ps (%s), %d failing endpoints, total %.1f ps" \
        [verdict [expr {$worst < 0}]] $mode $corner $check $worst $worst_group $failing $total]
}

# MAXIMUM TRANSITION
# Every pin of the clock network is held to the clock limit and every other pin to the
# data limit, as the constraints set them.
set slow_pins {}
foreach class {data clock} {
    set worst_slew($class) 0.0
    set worst_pin($class) none
    set pins_over($class) 0
}
foreach pin [concat [get_pins -hierarchical *] [lmap port [get_ports *] {sta::get_port_pin $port}]] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
        stop "transition of [get_full_name $pin] not understood: $slew"
    }
    set class [expr {[sta::is_clock $pin] ? "clock" : "data"}]
    set limit [expr {$class eq "clock" ? $clock_slew_limit : $data_slew_limit}]
    if {$slew > $limit} {
        incr pins_over($class)
        lappend slow_pins [list [get_full_name $pin] $class $slew $limit]
    }
    if {$slew > $worst_slew($class)} {
        set worst_slew($class) $slew
        set worst_pin($class) [get_full_name $pin]
    }
}
set slew_report [open $out/slew_${mode}_$corner.rpt w]
puts $slew_report [format "%-60s %-6s %10s %10s" Pin Class "Slew (ps)" "Limit (ps)"]
foreach entry [lsort -real -decreasing -index 2 $slow_pins] {
    puts $slew_report [format "%-60s %-6s %10.1f %10.1f" {*}$entry]
}
close $slew_report
foreach class {data clock} {
    set limit [expr {$class eq "clock" ? $clock_slew_limit : $data_slew_limit}]
    puts [format "%s %s %s %s transition: worst %.1f ps at %s, %d pins over %.0f ps" \
        [verdict [expr {$pins_over($class) > 0}]] $mode $corner $class $worst_slew($class) $worst_pin($class) \
        $pins_over($class) $limit]
}

# CLOCK LAYER SHARE
# Trunk nets are the clock-tree nets above the leaves, by the definition that the tree
# stage uses (is_clock_trunk in flow/common.tcl): every load is a buffer, an inverter or
# a clock gate, none a register or macro.
if {$layer_share} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set trunk_nets {}
    set unrouted 0
    array set layer_length {}
    foreach net [$block getNets] {
        if {![is_clock_trunk $net]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            lappend trunk_nets [list [$net getName] [llength $loads] {}]
            continue
        }
        set net_length [dict create]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set layer ""
        set last {}
        # The decoder returns its opcodes as the numbers of odb's enum.
        while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set last {}
            } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
                set point [lrange [$decoder getPoint] 0 1]
                if {[llength $last]} {
                    set length [expr {(abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])) / $units}]
                    if {![dict exists $net_length $layer]} {
                        dict set net_length $layer 0.0
                    }
                    dict set net_length $layer [expr {[dict get $net_length $layer] + $length}]
                    set layer_length($layer) [expr {[info exists layer_length($layer)] ? $layer_length($layer) + $length : $length}]
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getLayer] getName]
            }
        }
        lappend trunk_nets [list [$net getName] [llength $loads] $net_length]
    }
    set total 0.0
    foreach layer [array names layer_length] {
        set total [expr {$total + $layer_length($layer)}]
    }

    # Trunk nets by name, with their wire by layer
    set layer_report [open $out/clock_layers.rpt w]
    puts $layer_report "# Trunk nets of $database: clock nets whose every load is a buffer, an inverter or a clock gate"
    puts $layer_report [format "%-40s %6s %10s %8s  %s" Net Loads "Wire (um)" "M6+M7" "Layers (um)"]
    foreach entry [lsort -index 0 $trunk_nets] {
        lassign $entry name load_count net_length
        set net_total [tcl::mathop::+ 0.0 {*}[dict values $net_length]]
        set net_upper 0.0
        foreach layer {M6 M7} {
            if {[dict exists $net_length $layer]} {
                set net_upper [expr {$net_upper + [dict get $net_length $layer]}]
            }
        }
        set layers [lmap layer [lsort [dict keys $net_length]] {format "%s %.1f" $layer [dict get $net_length $layer]}]
        puts $layer_report [format "%-40s %6d %10.1f %7s  %s" $name $load_count $net_total \
            [expr {$net_total > 0 ? [format "%.1f%%" [expr {100.0 * $net_upper / $net_total}]] : "-"}] \
            [expr {[llength $layers] ? [join $layers {, }] : "not routed"}]]
    }
    close $layer_report

    if {![llength $trunk_nets]} {
        puts "FAIL $mode $corner: no clock trunk net found"
        incr failures
    } elseif {$unrouted > 0 || $total == 0.0} {
        puts "FAIL $mode $corner: $unrouted of [llength $trunk_nets] trunk nets are not routed"
        incr failures
    } else {
        set upper 0.0
        foreach layer {M6 M7} {
            if {[info exists layer_length($layer)]} {
                set upper [expr {$upper + $layer_length($layer)}]
            }
        }
        set share [expr {100.0 * $upper / $total}]
        set layers [lmap layer [lsort [array names layer_length]] {format "%s %.1f um" $layer $layer_length($layer)}]
        puts [format "%s %s %s clock layers: %.1f%% of %.1f um on M6 and M7 (at least %.0f%%), %d trunk nets, %s" \
            [verdict [expr {$share < $trunk_share_limit}]] $mode $corner $share $total $trunk_share_limit \
            [llength $trunk_nets] [join $layers {, }]]
    }
}

puts "timing report $mode $corner: $failures failed"
exit [expr {$failures > 0}]
