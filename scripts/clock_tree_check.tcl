# Clock insertion delay, spread and clock-net transition of one database at SS, with the
# late derates of the functional constraints.
source flow/common.tcl

proc setting {name default} {
    return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}

set database [setting CLOCK_CHECK_ODB build/flow/cts.odb]
set spread_limit [setting CLOCK_SPREAD_LIMIT 80]
set insertion_limit [setting CLOCK_INSERTION_LIMIT 350]
set slew_limit [setting CLOCK_SLEW_LIMIT 50]
set failures 0
if {![file isfile $database]} {
    puts "FAIL missing database $database"
    exit 1
}

# LOAD
read_corner_libraries SS
read_db $database
set block [ord::get_db_block]
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
read_sdc constraints/narew_acl_func.sdc
source $platform_dir/setRC.tcl

set routed_nets 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        incr routed_nets
    }
}
if {$routed_nets > 0} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    set parasitics "extracted by OpenRCX from $routed_nets routed nets"
} else {
    # Same clock wire as the tree stage uses.
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "placement estimate, clock wires as M5"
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
# Edge-triggered registers include the macros, whose Liberty views have a clock pin.
set domains [dict create]
foreach clock [all_clocks] {
    dict set domains [get_property $clock full_name] {}
}
set unclocked {}
set ambiguous {}
set no_arrival {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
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
