# Clock insertion delay, spread and clock-net transition of one database at SS, with the
# late derates of the functional constraints.
source flow/common.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database [setting CLOCK_CHECK_ODB build/flow/cts.odb]
set spef [setting CLOCK_CHECK_SPEF ""]
set out [setting CLOCK_CHECK_OUT build/report]
set spread_limit [setting CLOCK_SPREAD_LIMIT 80]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set slew_limit [setting CLOCK_SLEW_LIMIT 50]
set failures 0
if {![file isfile $database]} {
    puts "FAIL missing database $database"
    exit 1
}
if {$spef ne "" && ![file isfile $spef]} {
    puts "FAIL missing parasitics $spef"
    exit 1
}

# LOAD
read_corner_libraries SS
read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}

# PARASITICS
# The timer takes extracted parasitics only from a SPEF, so a routed database is extracted
# to a file and read back. The SPEF is read again after the constraints, because the timer
# keeps the reduced net models from before their loads and drivers.
if {$spef ne ""} {
    set parasitics "extracted ($spef)"
} elseif {$routed_nets > 0} {
    set spef $out/clock_tree_check_SS.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    set parasitics "extracted by OpenRCX from $routed_nets routed nets"
}
if {$spef ne ""} {
    read_spef $spef
    read_sdc constraints/narew_acl_func.sdc
    read_spef $spef
} else {
    # Same clock wire as the tree stage uses.
    read_sdc constraints/narew_acl_func.sdc
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
}

# ANNOTATION
# With a SPEF, every driver of a routed net must carry parasitics.
if {$spef ne ""} {
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        puts "FAIL parasitic annotation report not understood"
        exit 1
    }
    set bare_routed {}
    set open_spare_outputs 0
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        set port [$block findBTerm $name]
        if {[llength $pin]} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {$port ne "NULL"} {
            set net [$port getNet]
        } else {
            puts "FAIL parasitic annotation line not understood: $line"
            exit 1
        }
        set loads [llength [lmap iterm [expr {$net eq "NULL" ? {} : [$net getITerms]}] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
        if {$net eq "NULL" && [llength $pin] && [string match ${spare_prefix}* $name]} {
            # A spare's output stays open until a metal-only change uses it: nothing to time.
            incr open_spare_outputs
        } elseif {$net eq "NULL" || [$net getWire] ne "NULL" || $loads > 0} {
            lappend bare_routed $name
        }
    }
    if {$partial > 0 || [llength $bare_routed]} {
        puts "FAIL [llength $bare_routed] drivers of routed nets or of nets with loads and no wire, and $partial partly without parasitics, such as [join [lrange $bare_routed 0 4] {, }]"
        exit 1
    }
    append parasitics ", [expr {$unannotated - $open_spare_outputs}] drivers bare on nets without wire, $open_spare_outputs open spare outputs without a net"
}
puts "CLOCK CHECK $database, SS with late derates, $parasitics"
puts "CLOCK CHECK limits: spread $spread_limit ps, insertion $insertion_limit ps, clock transition $slew_limit ps"

# CLOCK NETWORK
# Nets reached from each clock port through buffers, inverters and clock gates. Every
# input pin on them is a load of the clock network, and its transition is checked.
proc network_loads {net} {
    set loads {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lappend loads $iterm
            set inst [$iterm getInst]
            set output NULL
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
            }
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
    return $loads
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# REGISTER AND MACRO CLOCK PINS
# Edge-triggered registers include the macros, whose Liberty views have a clock pin. Spare
# flops have their clock pin tied low, so they are counted apart by their prefix.
set domains [dict create]
foreach clock [all_clocks] {
    dict set domains [get_property $clock full_name] {}
}
set unclocked {}
set ambiguous {}
set no_arrival {}
set spare_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    if {[string match ${spare_prefix}* $name]} {
        lappend spare_pins $name
        continue
    }
    set clocks [lmap clock [get_property $pin clocks] {get_property $clock full_name}]
    if {![llength $clocks]} {
        lappend unclocked $name
        continue
    }
    if {[llength $clocks] > 1} {
        lappend ambiguous "$name ([join $clocks {, }])"
        continue
    }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
        lappend no_arrival $name
        continue
    }
    dict lappend domains [lindex $clocks 0] $arrival
}
puts "CLOCK CHECK [llength $spare_pins] spare register clock pins ($spare_prefix*) left out"
foreach {list text} [list $unclocked "register or macro clock pins without a clock" \
        $ambiguous "register or macro clock pins with more than one clock" \
        $no_arrival "register or macro clock pins without an arrival"] {
    if {[llength $list]} {
        puts "FAIL [llength $list] $text, for example [join [lrange $list 0 4] {; }]"
        incr failures
    }
}

# DOMAINS
foreach clock [dict keys $domains] {
    set arrivals [lsort -real [dict get $domains $clock]]
    if {![llength $arrivals]} {
        puts "FAIL $clock clocks no register or macro"
        incr failures
        continue
    }
    set earliest [lindex $arrivals 0]
    set latest [lindex $arrivals end]
    set spread [expr {$latest - $earliest}]
    set verdict PASS
    if {$spread > $spread_limit || $latest > $insertion_limit} {
        set verdict FAIL
        incr failures
    }

    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set worst_slew 0.0
    set worst_pin ""
    set slow_pins 0
    set load_count 0
    if {$port eq "" || [$block findBTerm [get_full_name $port]] eq "NULL"} {
        puts "FAIL $clock has no clock port"
        incr failures
    } else {
        foreach iterm [network_loads [[$block findBTerm [get_full_name $port]] getNet]] {
            set slew [get_property [get_pins [pin_name $iterm]] slew_max]
            incr load_count
            if {$slew > $slew_limit} {
                incr slow_pins
            }
            if {$slew > $worst_slew} {
                set worst_slew $slew
                set worst_pin [pin_name $iterm]
            }
        }
        if {$slow_pins > 0} {
            set verdict FAIL
            incr failures
        }
    }
    puts [format "%s %s %d pins, insertion %.1f to %.1f ps, spread %.1f ps, clock transition %.1f ps at most (%s), %d of %d clock loads over the limit" \
        $verdict $clock [llength $arrivals] $earliest $latest $spread $worst_slew $worst_pin $slow_pins $load_count]
}

puts "clock tree check: $failures failed"
exit [expr {$failures > 0}]
