# What connecting a spare flip-flop to the clock tree costs: for the first spare
# flip-flop of every group, its CLK pin is taken off its tie cell and put on the nearest
# leaf clock net (the leaf whose nearest register lies closest), the arrivals are timed
# again, and the pin goes back. It writes one line a group and a summary.
#
# Timing is SS with the late derates of the functional constraints, on placement-estimated
# parasitics with clock wires as M5 (the tree stage's estimate), before and after alike:
# the figures are differences, and the new wire is estimated as routed from the spare to
# the leaf net's nearest register. Environment: SPARE_COST_ODB (database), SPARE_COST_OUT
# (report file). Run as
#   SPARE_COST_ODB=build/flow/final.odb SPARE_COST_OUT=build/report/spare_clock_cost.txt \
#       openroad -exit -no_splash -threads 1 scripts/spare_clock_cost.tcl
source flow/common.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

foreach name {SPARE_COST_ODB SPARE_COST_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set database $::env(SPARE_COST_ODB)
if {![file isfile $database]} {
    fail "missing database $database"
}

read_corner_libraries SS
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) SS
set ::env(SIGNOFF_ROLE) slow
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_sdc constraints/narew_acl_func.sdc
set_wire_rc -clock -layer M5
estimate_parasitics -placement

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
}
proc centre_um {inst} {
    lassign [centre $inst] x y
    return [list [expr {$x / 2.0 / $::dbu}] [expr {$y / 2.0 / $::dbu}]]
}

# LEAF NETS
# A leaf net carries the CLK pin of at least one register that is not a spare; its
# registers are the loads whose instances are flip-flops.
set leaves [dict create]
set spare_clock_pins [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    set name [get_full_name $pin]
    set iterm [sta::sta_to_db_pin $pin]
    if {[string match ${spare_prefix}* $name]} {
        dict set spare_clock_pins [[$iterm getInst] getName] $pin
        continue
    }
    if {[[[$iterm getInst] getMaster] isBlock]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    dict lappend leaves [$net getName] [list $iterm $pin]
}
if {![dict size $leaves]} {
    fail "no leaf clock net found"
}

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no arrival at [get_full_name $pin]"
    }
    return $value
}

proc domain_range {clock} {
    set arrivals {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[string match ${::spare_prefix}* [get_full_name $pin]]} continue
        set clocks [lmap c [get_property $pin clocks] {get_property $c full_name}]
        if {$clocks ne [list $clock]} continue
        lappend arrivals [get_property $pin arrival_max_rise]
    }
    set arrivals [lsort -real $arrivals]
    return [list [lindex $arrivals 0] [lindex $arrivals end]]
}

# SPARE FLIP-FLOPS
# The first flip-flop of each group, by name.
set spare_flops [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst] || ![is_flop $inst]} continue
    set name [$inst getName]
    if {![regexp "^${spare_prefix}(g\\d+)_" $name -> group]} {
        fail "spare flip-flop $name has no group in its name"
    }
    if {![dict exists $spare_flops $group] || $name < [[dict get $spare_flops $group] getName]} {
        dict set spare_flops $group $inst
    }
}
if {![dict size $spare_flops]} {
    fail "no spare flip-flop in $database"
}

set before_range [dict create]
foreach clock {core_clk reg_clk} {
    dict set before_range $clock [domain_range $clock]
}

set report [open $::env(SPARE_COST_OUT) w]
puts $report "# spare flip-flop, leaf net, clock, leaf registers, distance to its nearest register (um), added arrival at the leaf's registers (ps, largest), new register's arrival less the leaf's latest and earliest (ps)"
set added_list {}
set offset_list {}
set distance_list {}
set fanout_list {}
set worst_domain [dict create core_clk {0 0} reg_clk {0 0}]
foreach group [lsort -dictionary [dict keys $spare_flops]] {
    set flop [dict get $spare_flops $group]
    lassign [centre $flop] fx fy
    set best ""
    set best_distance ""
    dict for {net_name entries} $leaves {
        foreach entry $entries {
            set iterm [lindex $entry 0]
            lassign [centre [$iterm getInst]] x y
            set distance [expr {(abs($x - $fx) + abs($y - $fy)) / 2.0 / $dbu}]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $net_name
                set best_distance $distance
            }
        }
    }
    set net [$block findNet $best]
    set sinks [dict get $leaves $best]
    set before [lmap entry $sinks {arrival [lindex $entry 1]}]
    set clock [get_property [lindex [get_property [lindex $sinks 0 1] clocks] 0] full_name]

    # From the tree's repair on, the flow marks spares and their tie nets dont_touch, which
    # forbids reconnecting them; the marks are lifted for the move and set again.
    set clk [$flop findITerm CLK]
    set tie [$clk getNet]
    set marks [list [$flop isDoNotTouch] [$tie isDoNotTouch] [$net isDoNotTouch]]
    $flop setDoNotTouch 0
    $tie setDoNotTouch 0
    $net setDoNotTouch 0
    $clk disconnect
    $clk connect $net
    estimate_parasitics -placement
    set after [lmap entry $sinks {arrival [lindex $entry 1]}]
    if {![dict exists $spare_clock_pins [$flop getName]]} {
        fail "[$flop getName] has no clock pin in the timer"
    }
    set own [arrival [dict get $spare_clock_pins [$flop getName]]]
    set added [tcl::mathfunc::max {*}[lmap b $before a $after {expr {$a - $b}}]]
    set latest [tcl::mathfunc::max {*}$after]
    set earliest [tcl::mathfunc::min {*}$after]
    lassign [domain_range $clock] low high
    lassign [dict get $before_range $clock] low0 high0
    lassign [dict get $worst_domain $clock] worst_low worst_high
    dict set worst_domain $clock [list [expr {min($worst_low, $low - $low0)}] [expr {max($worst_high, $high - $high0)}]]
    $clk disconnect
    $clk connect $tie
    lassign $marks flop_mark tie_mark net_mark
    $flop setDoNotTouch $flop_mark
    $tie setDoNotTouch $tie_mark
    $net setDoNotTouch $net_mark

    lappend added_list $added
    lappend offset_list [expr {$own - $latest}]
    lappend distance_list $best_distance
    lappend fanout_list [llength $sinks]
    puts $report [format "%s %s %s %d %.1f %.2f %.1f %.1f" [$flop getName] $best $clock [llength $sinks] \
        $best_distance $added [expr {$own - $latest}] [expr {$own - $earliest}]]
}
estimate_parasitics -placement
foreach clock {core_clk reg_clk} {
    if {[domain_range $clock] ne [dict get $before_range $clock]} {
        fail "$clock arrivals differ after every spare went back to its tie cell"
    }
}
close $report

proc median {values} {
    set values [lsort -real $values]
    return [lindex $values [expr {[llength $values] / 2}]]
}
set n [llength $added_list]
puts [format "SPARE CLOCK COST %d spare flip-flops, one a group, each on its nearest leaf net in turn (%s, SS late, placement estimate)" $n $database]
puts [format "SPARE CLOCK COST distance to the leaf's nearest register: median %.1f um, largest %.1f um; leaf registers: median %d, largest %d" \
    [median $distance_list] [tcl::mathfunc::max {*}$distance_list] [median $fanout_list] [tcl::mathfunc::max {*}$fanout_list]]
puts [format "SPARE CLOCK COST added arrival at the leaf's own registers: median %.2f ps, largest %.2f ps" \
    [median $added_list] [tcl::mathfunc::max {*}$added_list]]
puts [format "SPARE CLOCK COST new register less the leaf's latest register: median %+.1f ps, from %+.1f to %+.1f ps" \
    [median $offset_list] [tcl::mathfunc::min {*}$offset_list] [tcl::mathfunc::max {*}$offset_list]]
dict for {clock change} $worst_domain {
    lassign $change down up
    lassign [dict get $before_range $clock] low0 high0
    puts [format "SPARE CLOCK COST %s register arrivals %.1f to %.1f ps before; with one spare connected, the earliest moved by %+.2f ps at most and the latest by %+.2f ps" \
        $clock $low0 $high0 $down $up]
}
puts "SPARE CLOCK COST report $::env(SPARE_COST_OUT)"
