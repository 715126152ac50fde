# Aged timing at SS, fresh timing at FF, and the clock layer share of one database.
# Run once per corner (REPORT_CORNER = SS or FF), so that no view mixes corners.
source flow/common.tcl

set database $::env(REPORT_ODB)
set corner $::env(REPORT_CORNER)
set out $::env(REPORT_OUT)
set failures 0
if {![file isfile $database]} {
    puts "FAIL missing database $database"
    exit 1
}
if {$corner ni {SS FF}} {
    puts "FAIL unknown corner $corner"
    exit 1
}

# LOAD
read_corner_libraries $corner
read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]

# A built tree is timed with propagated clocks and the port budgets against the mean arrival.
set tree_buffers [llength [lsearch -all -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf*]]
if {$tree_buffers > 0} {
    set ::clock_tree_built 1
}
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
set spef ""
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    set spef $::env(REPORT_SPEF)
    if {![file isfile $spef]} {
        puts "FAIL missing parasitics $spef"
        exit 1
    }
    set parasitics "extracted ($spef)"
} elseif {$routed_nets > 0} {
    set spef $out/parasitics_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set parasitics "extracted by OpenRCX"
} else {
    estimate_parasitics -placement
    set parasitics "placement estimate"
}
if {$spef ne ""} {
    read_spef $spef
}

# The port budgets count from the mean clock arrival, so the constraints are read
# once the parasitics are in place. The SPEF is then read again, because the timer
# keeps the reduced net models from before the constraints' loads and drivers.
read_sdc constraints/narew_acl_func.sdc
if {$spef ne ""} {
    read_spef $spef
} else {
    estimate_parasitics -placement
}

# Recovery, removal and clock gating checks count, as in signoff.
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# Every routed net must carry parasitics. A driver may stay bare only on a net without wire.
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "FAIL parasitic annotation report not understood"
        exit 1
    }
    if {$partial > 0} {
        puts "FAIL $partial drivers with part of their loads without parasitics"
        exit 1
    }
    set bare_routed {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set term [$block findBTerm $name]
        if {$term eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> instance pin_name] && [set inst [$block findInst $instance]] ne "NULL"} {
            set term [$inst findITerm $pin_name]
        }
        if {$term eq "NULL"} {
            puts "FAIL parasitic annotation line not understood: $line"
            exit 1
        }
        set net [$term getNet]
        if {$net eq "NULL" || [$net getWire] ne "NULL"} {
            lappend bare_routed $name
        } else {
            puts "PARASITICS bare driver $name on [$net getName], a net without wire"
        }
    }
    if {[llength $bare_routed]} {
        puts "FAIL [llength $bare_routed] drivers of routed nets without parasitics, such as [join [lrange $bare_routed 0 4] {, }]"
        exit 1
    }
    append parasitics ", $unannotated drivers bare on nets without wire"
}

# TIMING
set aging [expr {$corner eq "SS" ? "aged" : "fresh"}]
foreach {check kind} {setup max hold min} {
    set worst [sta::worst_slack_cmd $kind]
    set total [sta::total_negative_slack_cmd $kind]
    puts [format "TIMING %s %s %s worst %.1f ps, total %.1f ps, %s, clocks %s" $corner $aging $check \
        [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $parasitics \
        [expr {$tree_buffers > 0 ? "propagated" : "ideal"}]]
    if {$worst < 0} {
        incr failures
    }
}
report_checks -path_delay max -group_path_count 3 -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1

# CLOCK LAYER SHARE
# Trunk nets are the clock nets above the leaf buffers: every load is a buffer or inverter
# of the tree, none a register, macro or clock gate.
if {$corner eq "SS"} {
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set trunk_nets 0
    set unrouted 0
    array set layer_length {}
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {![llength $loads]} {
            continue
        }
        set trunk 1
        foreach inst $loads {
            if {![is_repeater $inst]} {
                set trunk 0
                break
            }
        }
        if {!$trunk} {
            continue
        }
        incr trunk_nets
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            incr unrouted
            continue
        }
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
                    set layer_length($layer) [expr {[info exists layer_length($layer)] ? $layer_length($layer) + $length : $length}]
                }
                set last $point
            } elseif {$op == $odb::dbWireDecoder_VIA || $op == $odb::dbWireDecoder_TECH_VIA} {
                set layer [[$decoder getLayer] getName]
            }
        }
    }
    set total 0.0
    foreach layer [array names layer_length] {
        set total [expr {$total + $layer_length($layer)}]
    }
    if {$trunk_nets == 0} {
        puts "FAIL clock layer share: no clock trunk net found (no clock tree)"
        incr failures
    } elseif {$unrouted > 0 || $total == 0.0} {
        puts "FAIL clock layer share: $unrouted of $trunk_nets trunk nets are not routed"
        incr failures
    } else {
        set upper 0.0
        foreach layer {M6 M7} {
            if {[info exists layer_length($layer)]} {
                set upper [expr {$upper + $layer_length($layer)}]
            }
        }
        set share [expr {100.0 * $upper / $total}]
        puts [format "CLOCK LAYERS %d trunk nets, %.1f um, %.1f%% on M6 and M7 (at least 90%%)" $trunk_nets $total $share]
        foreach layer [lsort [array names layer_length]] {
            puts [format "    %-4s %10.1f um" $layer $layer_length($layer)]
        }
        if {$share < 90.0} {
            incr failures
        }
    }
}

puts "timing report $corner: $failures failed"
exit [expr {$failures > 0}]
