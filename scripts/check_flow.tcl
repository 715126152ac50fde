source flow/common.tcl
set_thread_count $thread_count
set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$build_dir/place.odb"}]
set failures {}
if {![info exists ::env(CHECK_MODE)] || $::env(CHECK_MODE) ni {func shift}} {
    error "CHECK_MODE must be func or shift"
}
set mode $::env(CHECK_MODE)

proc fail {message} {
    lappend ::failures $message
    puts "FAIL $message"
}

# EMPTY MATCHES
# Every object query of the constraints must match something, pattern by pattern.
namespace eval ::check_flow {
    variable empty {}
}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command ::check_flow::real_$command
    proc $command {args} [format {
        set patterns [lsearch -all -inline -not -glob $args -*]
        if {"-quiet" ni $args && [llength $patterns] == 1 && [llength $patterns] == [llength $args]} {
            foreach pattern [lindex $patterns 0] {
                if {[catch {::check_flow::real_%1$s -quiet $pattern} matched] || ![llength $matched]} {
                    lappend ::check_flow::empty "%1$s $pattern"
                }
            }
        }
        set found [uplevel 1 [linsert $args 0 ::check_flow::real_%1$s]]
        if {"-quiet" ni $args && ![llength $found]} {
            lappend ::check_flow::empty "%1$s $args"
        }
        return $found
    } $command]
}

# LAYOUT
read_corner_libraries SS
read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

if {[catch {check_placement -verbose} message]} {
    fail "check_placement: $message"
}

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
if {![llength $macros]} {
    fail "no macro in the layout"
}
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed]} {
        fail "macro [$inst getName] is not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        fail "macro [$inst getName] leaves the die"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        fail "macro [$inst getName] is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            fail "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr unconnected
            if {$unconnected <= 10} {
                fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$unconnected > 10} {
    fail "[expr {$unconnected - 10}] more supply pins unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "check_power_grid $net: $message"
    }
}

# CONSTRAINTS
# Exceptions are recorded as the constraints set them, to test that each covers a path.
foreach command {set_max_delay set_min_delay set_false_path set_multicycle_path} {
    rename $command ::check_flow::real_$command
    proc $command {args} [format {
        lappend ::check_flow::exceptions [list %1$s $args]
        uplevel 1 [linsert $args 0 ::check_flow::real_%1$s]
    } $command]
}

source $platform_dir/setRC.tcl
set ::check_flow::exceptions {}
set ::env(SIGNOFF_ROLE) slow
read_sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/narew_acl_$mode.sdc"}]
foreach query [lsort -unique $::check_flow::empty] {
    fail "$mode: '$query' matches nothing"
}
if {![llength $::check_flow::exceptions]} {
    fail "$mode: the constraints hold no exception"
}
# A hold-only false path covers the paths that setup sees between the same points.
foreach exception $::check_flow::exceptions {
    lassign $exception command words
    set selection {}
    foreach key {-from -to -through} {
        set index [lsearch -exact $words $key]
        if {$index >= 0} {
            lappend selection $key [lindex $words $index+1]
        }
    }
    sta::redirect_string_begin
    report_checks -path_delay max -unconstrained {*}$selection -format end
    set found [sta::redirect_string_end]
    if {[string match "*No paths found*" $found]} {
        fail "$mode: $command [lsearch -all -inline -glob $words -*] covers no path"
    }
}

# The shift mode holds every clock gate's SE at 1, and OpenSTA then passes no clock edge
# through the gate, so unclocked and unconstrained registers there are judged by signoff.
set categories {-no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks}
if {![check_setup -verbose {*}$categories]} {
    fail "$mode: check_setup is not clean"
}

# UNCLOCKED REGISTERS
# Spare flops have their clock pin tied low, so they are counted apart by their prefix and
# every other unclocked pin fails.
if {$mode eq "func"} {
    set spare_flops [llength [lmap inst [$block getInsts] { expr {[is_spare $inst] && [is_flop $inst] ? $inst : [continue]} }]]
    sta::redirect_string_begin
    check_setup -verbose -no_clock
    set found [split [string trim [sta::redirect_string_end]] "\n"]
    set count 0
    if {[llength $found] && ![regexp {There are (\d+) unclocked register/latch pins} [lindex $found 0] -> count]} {
        fail "$mode: check_setup line not understood: [lindex $found 0]"
    }
    set pins [lmap line [lrange $found 1 end] { string trim $line }]
    set spare_pins [lsearch -all -inline -glob $pins ${spare_prefix}*]
    set others [lsearch -all -inline -not -glob $pins ${spare_prefix}*]
    foreach pin [lrange $others 0 20] {
        fail "$mode: unclocked register pin $pin"
    }
    if {$count != [llength $pins]} {
        fail "$mode: $count unclocked register pins, but [llength $pins] listed"
    }
    puts "$mode: [llength $others] unclocked register pins, [llength $spare_pins] clock pins of $spare_flops spare flops ($spare_prefix*) left out"
}

# UNCONSTRAINED ENDPOINTS
# An open SI pin is an unconstrained endpoint until the chains are stitched, and only
# those are let pass: the endpoints listed must all be SI pins, as many as are open.
if {$mode eq "func"} {
    set open_inputs 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SI]
        if {$iterm ne "NULL" && [$iterm getNet] eq "NULL"} {
            incr open_inputs
        }
    }
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set found [split [string trim [sta::redirect_string_end]] "\n"]
    set count [expr {[regexp {There are (\d+) unconstrained endpoints} [lindex $found 0] -> count] ? $count : 0}]
    set endpoints [lmap line [lrange $found 1 end] { string trim $line }]
    set spare_endpoints [llength [lsearch -all -glob $endpoints ${spare_prefix}*]]
    set others [lsearch -all -inline -not -glob [lsearch -all -inline -not -glob $endpoints ${spare_prefix}*] */SI]
    foreach endpoint [lrange $others 0 20] {
        fail "$mode: unconstrained endpoint $endpoint"
    }
    if {$count - $spare_endpoints != $open_inputs} {
        fail "$mode: $count unconstrained endpoints, $spare_endpoints of them spare pins, but $open_inputs open SI pins"
    }
    puts "$mode: $count unconstrained endpoints, all open SI pins of unstitched chains, and $spare_endpoints spare pins ($spare_prefix*) left out"
}

# RESULT
puts "flow checks ($mode): [expr {[llength $failures] ? 0 : 1}] passed, [expr {[llength $failures] ? 1 : 0}] failed"
if {[llength $failures]} {
    exit 1
}
