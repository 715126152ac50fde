source flow/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1

# ENGINEERING CHANGE ON THE ROUTED DESIGN
# The last slew, setup and hold misses are repaired on the extracted wires, where the
# estimates of the earlier stages no longer hold. Each round extracts its input in a session
# of its own, since extraction in the repair session drops the router's patches from the
# database, and the router then met connectivity breaks on untouched nets (r12). The repair
# session moves only new and resized cells, then routes every signal wire again from the
# guides, or only the changed nets with eco_reroute changed.
set step [expr {[info exists ::env(NAREW_ECO_STEP)] ? $::env(NAREW_ECO_STEP) : "rounds"}]

proc round_database {round} {
    global build_dir
    return [expr {$round == 0 ? "$build_dir/route.odb" : "$build_dir/eco_round$round.odb"}]
}

proc run_step {step round {reroute changed}} {
    global thread_count
    exec env NAREW_ECO_STEP=$step NAREW_ECO_ROUND=$round NAREW_ECO_REROUTE=$reroute \
        openroad -exit -no_splash -threads $thread_count [info script] >@ stdout 2>@ stderr
}

# ROUNDS
# A round that meets the clean test ends the stage, as does one that gains nothing.
if {$step eq "rounds"} {
    foreach name [glob -nocomplain $build_dir/eco_round*] {
        file delete $name
    }
    set round 0
    while 1 {
        run_step extract $round

        # The router can stop on a pin without an access point (DRT-1231) when it routes
        # only the changed nets, and then the round is repaired again in a new session and
        # every signal wire is routed again from the guides (eco_reroute in settings.tcl).
        if {$eco_reroute eq "all"} {
            run_step repair $round all
        } elseif {$eco_reroute ne "changed"} {
            error "eco_reroute is $eco_reroute, not changed or all"
        } elseif {[catch {run_step repair $round} message]} {
            puts "ECO ROUND $round stopped ($message), repaired again with every signal wire routed again"
            run_step repair $round all
        }
        set input [open $build_dir/eco_round$round.txt]
        set figures [read $input]
        close $input
        dict with figures {
            puts [format "ECO ROUND %d: %d slew, setup SS %.1f ps, hold SS %.1f ps, hold FF %.1f ps, %d changes" \
                $round $slew $setup_ss $hold_ss $hold_ff $changes]
        }
        if {[dict get $figures changes] == 0} break
        incr round
    }
    if {![dict get $figures gained]} {
        puts "ECO ROUND $round stopped gaining ([dict get $figures stalled]), so round [incr round -1]'s database stands"
        set input [open $build_dir/eco_round$round.txt]
        set figures [read $input]
        close $input
    }
    dict with figures {
        if {$slew > 0} {
            puts "ECO $slew slew misses left in round $round"
        }
        if {$setup_ss < $eco_clean_setup} {
            puts [format "ECO setup SS %.1f ps in round %d, under the clean test of %.1f ps" $setup_ss $round $eco_clean_setup]
        }
        if {min($hold_ss, $hold_ff) < $eco_clean_hold} {
            puts [format "ECO hold %.1f ps at SS and %.1f ps at FF in round %d, under the clean test of %.1f ps" \
                $hold_ss $hold_ff $round $eco_clean_hold]
        }
    }
    file copy -force [round_database $round] $build_dir/eco.odb
    file copy -force $build_dir/eco_round$round.spef $build_dir/eco_extracted.spef
    puts "ECO [file tail [round_database $round]] is the stage's result"
    exit
}

set round $::env(NAREW_ECO_ROUND)
load_stage [round_database $round]
set block [ord::get_db_block]

# EXTRACTION
if {$step eq "extract"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_round$round.spef
    exit
}

foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/eco_round$round.spef
}
set_routing_layers -signal $signal_layers -clock M6-M7
set_route_adjustment
set_dont_use $place_dont_use
set_dont_use $eco_dont_use

# SPARE CELLS
# Spare cells and their tie nets must stay exactly as placed, since a later metal change
# builds on them. They time nothing, so only the electrical repair could reach them.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
    set_dont_touch $spare_cells
    set_dont_touch [get_nets -quiet -of_objects $spare_cells]
}

proc worst {scene direction} {
    return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $scene] $direction]]
}

# Slew over the limits, and hold at the ages that sign-off checks: aged at SS, fresh at FF.
# Hold is read in the shift mode too, by holding the scan enable high, because both modes
# have the same hold constraints and sign-off checks both. The session ends in func mode.
proc misses {} {
    global scan_enable_port
    set figures [dict create slew [sta::max_slew_violation_count] setup_ss [worst SS max]]
    set hold_ss {}
    set hold_ff {}
    foreach value {1 0} {
        set_case_analysis $value [get_ports $scan_enable_port]
        lappend hold_ss [worst SS min]
        set_role_derates fast
        lappend hold_ff [worst FF min]
        set_role_derates slow
    }
    dict set figures hold_ss [tcl::mathfunc::min {*}$hold_ss]
    dict set figures hold_ff [tcl::mathfunc::min {*}$hold_ff]
    return $figures
}

proc write_figures {figures} {
    global build_dir round
    set output [open $build_dir/eco_round$round.txt w]
    puts $output $figures
    close $output
}

set figures [misses]
report_check_types -max_slew -max_capacitance -violators -digits 1
dict with figures {
    set clean [expr {$slew == 0 && $setup_ss >= $eco_clean_setup && min($hold_ss, $hold_ff) >= $eco_clean_hold}]
}

# GAIN
# A round gains when a figure that missed the clean test, in this round or the one before,
# improved. The figures that still miss and did not improve are named in the log.
set gained 1
set stalled {}
if {$round > 0} {
    set input [open $build_dir/eco_round[expr {$round - 1}].txt]
    set previous [read $input]
    close $input
    set gained 0
    set slew [dict get $figures slew]
    set previous_slew [dict get $previous slew]
    if {$slew > 0 || $previous_slew > 0} {
        if {$slew < $previous_slew} {
            set gained 1
        } elseif {$slew > 0} {
            lappend stalled "$slew slew misses after $previous_slew in round [expr {$round - 1}]"
        }
    }
    set setup [dict get $figures setup_ss]
    set previous_setup [dict get $previous setup_ss]
    if {min($setup, $previous_setup) < $eco_clean_setup} {
        if {$setup > $previous_setup} {
            set gained 1
        } elseif {$setup < $eco_clean_setup} {
            lappend stalled [format "setup SS %.1f ps after %.1f ps in round %d, clean test %.1f ps" \
                $setup $previous_setup [expr {$round - 1}] $eco_clean_setup]
        }
    }
    set hold [expr {min([dict get $figures hold_ss], [dict get $figures hold_ff])}]
    set previous_hold [expr {min([dict get $previous hold_ss], [dict get $previous hold_ff])}]
    if {min($hold, $previous_hold) < $eco_clean_hold} {
        if {$hold > $previous_hold} {
            set gained 1
        } elseif {$hold < $eco_clean_hold} {
            lappend stalled [format "hold %.1f ps after %.1f ps in round %d, clean test %.1f ps" \
                $hold $previous_hold [expr {$round - 1}] $eco_clean_hold]
        }
    }
}
if {$clean || !$gained || $round == $eco_rounds} {
    dict set figures changes 0
    dict set figures gained [expr {$clean || $gained}]
    dict set figures stalled [join $stalled ", "]
    write_figures $figures
    exit
}

# Master, location and connections of every instance, to find what the repairs touched.
# Pin swaps, cloning and buffer removal change connections without a new master.
proc instance_state {block} {
    set state [dict create]
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] $pins]
    }
    return $state
}

proc pin_nets {pins} {
    return [lmap {pin net} $pins {set net}]
}

set before [instance_state $block]
global_route -start_incremental

# CLOCK LEAVES
# Two clock misses survive the tree stage's estimate and show only on the routed wires
# (r14): a register 48 um from the other loads of its leaf read 56.6 ps at SS, and four
# registers behind a relay buffer arrived 20 ps after all others. In the first round, the
# far registers of a leaf with a clock pin over eco_clock_slew move to a clone of the leaf
# buffer above them, placed at their centre and fed from that buffer's input, so that they
# keep their number of stages.
# Registers behind a relay go back onto the relay's input, the leaf net, and a relay left
# without loads is removed. A clone fed from the net above, tried for them on r14 (trial
# r14x), met the spread but read 58.6 ps at its own input, 37 um from that net's driver.
# The leaf buffer instead moves half way from its driver towards the centre of its
# registers, where that brings its farthest register closer, so that neither its input
# nor its output wire takes the whole distance. The tree stage now makes the same move
# instead of a relay, so this part finds nothing there and is kept as a safety net.
proc clone_leaf_buffer {model loads} {
    global block clock_clones
    set xs [lmap load $loads {lindex [instance_centre [$load getInst]] 0}]
    set ys [lmap load $loads {lindex [instance_centre [$load getInst]] 1}]
    set clone [odb::dbInst_create $block [$model getMaster] clkbuf_eco_$clock_clones]
    $clone setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    $clone setPlacementStatus PLACED
    [$clone findITerm A] connect [[$model findITerm A] getNet]
    set net [odb::dbNet_create $block clknet_eco_$clock_clones]
    $net setSigType CLOCK
    [$clone findITerm Y] connect $net
    incr clock_clones
    foreach load $loads {
        $load disconnect
        $load connect $net
    }
}

proc recentre_leaf_buffer {buffer} {
    global recentred
    set output [[$buffer findITerm Y] getNet]
    set xs {}
    set ys {}
    foreach iterm [$output getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![is_flop $inst] && ![[$inst getMaster] isBlock]} {
            return
        }
        lassign [instance_centre $inst] x y
        lappend xs $x
        lappend ys $y
    }
    lassign [net_driver [[$buffer findITerm A] getNet]] kind driver
    if {![llength $xs] || $kind ne "pin"} return
    set cx [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    set cy [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}]
    lassign [instance_centre [$driver getInst]] px py
    set x1 [expr {round(($px + $cx) / 2.0)}]
    set y1 [expr {round(($py + $cy) / 2.0)}]
    lassign [instance_centre $buffer] x0 y0
    set before 0
    set after 0
    foreach x $xs y $ys {
        set before [expr {max($before, abs($x - $x0) + abs($y - $y0))}]
        set after [expr {max($after, abs($x - $x1) + abs($y - $y1))}]
    }
    if {$after >= $before} return
    set box [$buffer getBBox]
    $buffer setLocation [expr {$x1 - ([$box xMax] - [$box xMin]) / 2}] [expr {$y1 - ([$box yMax] - [$box yMin]) / 2}]
    $buffer setPlacementStatus PLACED
    incr recentred
}

proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set clock_clones 0
set returned 0
set removed_relays 0
set recentred 0
if {$round == 0} {
    set slow_leaves [dict create]
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {[get_property $pin slew_max] > $eco_clock_slew} {
            dict set slow_leaves [[[sta::sta_to_db_pin $pin] getNet] getName] 1
        }
    }
    foreach name [dict keys $slow_leaves] {
        set net [$block findNet $name]
        lassign [net_driver $net] kind driver
        if {$kind ne "pin" || ![is_repeater [$driver getInst]]} continue
        lassign [instance_centre [$driver getInst]] x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [instance_centre [$iterm getInst]] x y
            if {abs($x - $x0) + abs($y - $y0) > $eco_clock_far * $dbu} {
                lappend far $iterm
            }
        }
        if {[llength $far]} {
            clone_leaf_buffer [$driver getInst] $far
        }
    }
    foreach relay [$block getInsts] {
        if {![string match clkbuf_relay_* [$relay getName]]} continue
        set output [[$relay findITerm Y] getNet]
        set registers {}
        set others 0
        foreach iterm [$output getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                lappend registers $iterm
            } else {
                incr others
            }
        }
        if {![llength $registers]} continue
        set leaf [[$relay findITerm A] getNet]
        foreach iterm $registers {
            $iterm disconnect
            $iterm connect $leaf
        }
        incr returned [llength $registers]
        if {!$others} {
            [$relay findITerm A] disconnect
            [$relay findITerm Y] disconnect
            odb::dbInst_destroy $relay
            odb::dbNet_destroy $output
            incr removed_relays
        }
        lassign [net_driver $leaf] kind driver
        if {$kind eq "pin" && [is_repeater [$driver getInst]]} {
            recentre_leaf_buffer [$driver getInst]
        }
    }
    puts "ECO ROUND $round: $clock_clones leaf buffers cloned for far registers, $returned registers\
        taken from relays, $removed_relays relays removed, $recentred leaf buffers moved"
}

# ELECTRICAL REPAIR
repair_design -max_wire_length $max_wire_length -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin

# SPLITS
# A net whose routed wire detours far beyond its length between pins keeps its slew
# miss through repair_design, which buffers by the pins' tree. Its late loads get a
# buffer at their centre, which also drives them over a shorter wire.
set split_buffer [lindex [get_lib_cells */$eco_split_buffer] 0]
set input [open constraints/narew_acl_func.sdc]
if {![regexp {\nset_max_transition ([\d.]+) \[current_design\]} [read $input] -> slew_limit]} {
    error "constraints/narew_acl_func.sdc sets no data transition limit"
}
close $input
set_max_transition [expr {$slew_limit * (1.0 - $eco_slew_margin / 100.0)}] [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators -digits 1
set violators [sta::redirect_string_end]
set_max_transition $slew_limit [current_design]
set late_loads [dict create]
foreach line [split $violators "\n"] {
    if {![regexp {^(\S+)\s+[\d.]+\s+[\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> name]} continue
    set pin [get_pins $name]
    if {[get_property $pin direction] ne "input"} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    if {[$net getSigType] eq "CLOCK"} continue
    dict lappend late_loads [$net getName] $pin
}
set splits 0
dict for {net_name pins} $late_loads {
    set x 0
    set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set px [expr {([$box xMin] + [$box xMax]) / 2}]
        set py [expr {([$box yMin] + [$box yMax]) / 2}]
        incr x $px
        incr y $py
    }
    set count [llength $pins]
    incr splits
    insert_buffer -buffer_cell $split_buffer -load_pins $pins \
        -location [list [expr {$x / $count / double($dbu)}] [expr {$y / $count / double($dbu)}]] \
        -buffer_name eco_split$round\_$splits -net_name eco_split$round\_$splits
}
puts "ECO SPLITS $splits nets, [tcl::mathop::+ 0 {*}[lmap pins [dict values $late_loads] {llength $pins}]] late loads"

# SETUP REPAIR
# Functional mode only, as in the tree stage.
repair_timing -setup -setup_margin $eco_setup_margin

# HOLD REPAIR
# Hold is repaired fresh at both corners, as sign-off checks FF, and aged once more only
# where SS then misses, so that no buffer goes in for aged hold at FF, which is not
# checked. The scan enable is left free, so that shift paths are repaired too. The setup
# margin is passed on, so that hold buffers do not spend what the setup repair gained.
unset_case_analysis [get_ports $scan_enable_port]
set_role_derates fast
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
set_role_derates slow
if {[worst SS min] < $eco_hold_margin} {
    repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $eco_setup_margin
}
set_case_analysis 0 [get_ports $scan_enable_port]

# CHANGES
set after [instance_state $block]
set touched {}
set changed_nets [dict create]
dict for {name entry} $after {
    lassign $entry master location pins
    if {![dict exists $before $name]} {
        lappend touched [$block findInst $name]
        foreach net [pin_nets $pins] {
            dict set changed_nets $net 1
        }
        continue
    }
    lassign [dict get $before $name] old_master old_location old_pins
    if {$master ne $old_master || $location ne $old_location} {
        lappend touched [$block findInst $name]
    }
    if {$master ne $old_master || $location ne $old_location || $pins ne $old_pins} {
        foreach net [concat [pin_nets $pins] [pin_nets $old_pins]] {
            dict set changed_nets $net 1
        }
    }
}
set removed 0
dict for {name entry} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach net [pin_nets [lindex $entry 2]] {
        dict set changed_nets $net 1
    }
}

# LEGALIZATION
# Untouched cells are locked and keep the padding they were legalized with.
set locked {}
set touched_names [dict create]
foreach inst $touched {
    dict set touched_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $touched_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set_placement_padding -global -left 0 -right 0
foreach inst $touched {
    dpl::set_padding_inst $inst $legalize_padding $legalize_padding
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# Legalization moves new cells, so every net on a touched cell changed too.
foreach inst $touched {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}

global_route -end_incremental -congestion_report_file $build_dir/eco_round${round}_congestion.rpt

# NEIGHBOURS
# r13's first round stopped with DRT-1231 on an SE pin of an untouched flip-flop: new and
# moved cells took the access points of pins beside them. Nets on cells within one row of
# a touched cell are therefore routed again too.
set neighbour_distance [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set bin [expr {10 * $neighbour_distance}]
array set bins {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bin}]} {$x <= [$box xMax] / $bin} {incr x} {
        for {set y [expr {[$box yMin] / $bin}]} {$y <= [$box yMax] / $bin} {incr y} {
            lappend bins($x,$y) $inst
        }
    }
}
set neighbours 0
foreach inst $touched {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $neighbour_distance}]
    set x1 [expr {[$box xMax] + $neighbour_distance}]
    set y0 [expr {[$box yMin] - $neighbour_distance}]
    set y1 [expr {[$box yMax] + $neighbour_distance}]
    for {set x [expr {$x0 / $bin}]} {$x <= $x1 / $bin} {incr x} {
        for {set y [expr {$y0 / $bin}]} {$y <= $y1 / $bin} {incr y} {
            if {![info exists bins($x,$y)]} continue
            foreach other $bins($x,$y) {
                set near [$other getBBox]
                if {[$near xMax] < $x0 || [$near xMin] > $x1 || [$near yMax] < $y0 || [$near yMin] > $y1} continue
                foreach iterm [$other getITerms] {
                    set net [$iterm getNet]
                    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && ![dict exists $changed_nets [$net getName]]} {
                        dict set changed_nets [$net getName] 1
                        incr neighbours
                    }
                }
            }
        }
    }
}
puts "ECO ROUND $round: $neighbours nets on neighbouring cells routed again"
array unset bins

# WIRES
if {$::env(NAREW_ECO_REROUTE) eq "all"} {
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
            dict set changed_nets [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
set changes [expr {[llength $touched] + $removed}]
puts "ECO ROUND $round: [llength $touched] new or resized cells, $removed removed, $rerouted nets to route again"

set drc_report $build_dir/eco_round${round}_drc.rpt
detailed_route -output_drc $drc_report -drc_report_iter_step 10 -verbose 1
connect_supplies
write_db [round_database [expr {$round + 1}]]

if {![file exists $drc_report]} {
    error "no DRC report from the router"
}
set report [open $drc_report]
set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ECO ROUND $round: DRC $drc_count violations"
if {$drc_count} {
    error "the router left $drc_count violations"
}

dict set figures changes $changes
dict set figures gained $gained
dict set figures stalled {}
write_figures $figures
