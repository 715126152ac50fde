source flow/common.tcl
set_thread_count $thread_count

# SESSIONS
# The tree is built and balanced in a first session, and its timer graph is rebuilt
# there (sta::network_changed), which the repair commands do not survive (ORD-2018).
# The script then runs itself again on the saved tree for the repairs.
set repair_step [expr {[info exists ::env(NAREW_CTS_STEP)] && $::env(NAREW_CTS_STEP) eq "repair"}]
load_stage $build_dir/[expr {$repair_step ? "cts_tree.odb" : "stitch.odb"}]
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_use $place_dont_use
unset_case_analysis [get_ports $scan_enable_port]

# CLOCK TREE SETTINGS
set clock_wire_layer M5                        ;# clock wire RC for the placement estimate
set trunk_spacing 80                           ;# microns between trunk repeaters
set trunk_first_hop 10
set gate_tap_pitch 30                          ;# microns, grid for grouping gates on a tap
set gate_tap_loads 8
set gate_region_pitch 80                       ;# microns, grid for grouping taps on a region buffer
set gate_region_loads 6
set deep_gate_delay 100                        ;# ps from a gate's clock pin to its latest register
set clock_slew_target 45                       ;# ps, against the limit of 50 on clock nets
set relay_distance 40                          ;# microns from a driver to a load that takes a relay
set leaf_move_distance 30                      ;# microns
set leaf_move_gain 15                          ;# ps
set late_gate_limit 315                        ;# ps, latest register behind a gate before it moves
set gate_move_distance 50                      ;# microns
set balance_window 55                          ;# ps, spread aimed at over registers and macros
set balance_step 30                            ;# ps, assumed delay of one added buffer
set balance_rounds 16

# The platform's clock wire is far more resistive than M5, where most of the tree runs.
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

if {!$repair_step} {
    # TIMER REFRESH
    # The tree is edited through the database, and the timer then kept stale arrivals for some
    # branches (the register tree read 220 ps early after ten balance buffers). The timing graph
    # is rebuilt from the database, and the constraints read again, before each measurement.
    proc refresh_timing {} {
        global scan_enable_port
        sta::network_changed
        read_sdc constraints/narew_acl_func.sdc
        unset_case_analysis [get_ports $scan_enable_port]
        set_propagated_clock [all_clocks]
        estimate_parasitics -placement
    }

    # MACRO CLOCK PINS
    # The tree builder would give the macros a tree of their own, clocked apart from the
    # flops that talk to them. Their pins are taken off before the tree and put on leaf
    # buffers of the register tree after it. The flops and clock gates that share a macro's
    # net before the tree mark which leaves are ungated and so qualify.
    set macro_clocks {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set pin [$inst findITerm clk]
        set sinks {}
        foreach iterm [[$pin getNet] getITerms] {
            set sink [$iterm getInst]
            if {[is_flop $sink] || [string match ICG* [[$sink getMaster] getName]]} {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} {
            error "macro [$inst getName] shares its clock net with no flop or clock gate"
        }
        lappend macro_clocks [list $pin $sinks]
        $pin disconnect
    }
    puts "MACROS [llength $macro_clocks] clock pins taken off the tree"

    # CLOCK TREE
    # LVT buffers, because RVT ones would exceed the insertion limit. The builder's dummy
    # loads are left out, since the branches are balanced against timed arrivals below.
    set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
    clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
        -sink_clustering_enable -repair_clock_nets -apply_ndr none -dont_use_dummy_load
    set_propagated_clock [all_clocks]
    set dbu [$block getDbUnitsPerMicron]

    # DELAY BUFFERS
    # The builder delays the register tree and the lighter gated branches by chains of
    # buffers sized from its own latency estimate, which missed by up to 60 ps here. They are
    # taken out, and the branches are balanced further down against timed arrivals.
    proc remove_buffer {inst} {
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
    }

    set delay_buffers [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] delaybuf_*]
    foreach name $delay_buffers {
        remove_buffer [$block findInst $name]
    }
    puts "DELAY BUFFERS [llength $delay_buffers] removed"

    # GATE TRUNK
    # The builder puts the clock gates on a tree of their own, four buffers deep across the
    # whole core, so that registers behind a gate with a deep local tree arrive up to 80 ps
    # after the free ones. The gates move to a shallower trunk instead: a root buffer at the
    # clock port, a buffer for each region of the core and a tap for each group of nearby
    # gates. The old gate tree is then left without loads and removed.

    proc centre {object} {
        set box [$object getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }

    # Groups {x y object} items by a square grid of the given pitch in microns, and splits
    # any group above the limit into runs along x.
    proc grid_groups {items pitch limit} {
        global dbu
        set cells [dict create]
        foreach item $items {
            lassign $item x y
            dict lappend cells [expr {int($x / ($pitch * $dbu))}],[expr {int($y / ($pitch * $dbu))}] $item
        }
        set groups {}
        dict for {cell members} $cells {
            set members [lsort -integer -index 0 $members]
            set count [expr {int(ceil([llength $members] / double($limit)))}]
            set size [expr {int(ceil([llength $members] / double($count)))}]
            for {set i 0} {$i < [llength $members]} {incr i $size} {
                lappend groups [lrange $members $i [expr {$i + $size - 1}]]
            }
        }
        return $groups
    }

    proc add_buffer {master name location input_net} {
        global block
        set inst [odb::dbInst_create $block $master $name]
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input_net
        set net [odb::dbNet_create $block [string map {clkbuf clknet} $name]]
        $net setSigType CLOCK
        [$inst findITerm Y] connect $net
        return $net
    }

    proc pin_arrival {iterm} {
        return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    }

    # Clock pins of registers and macros below a clock net, through buffers and clock gates.
    proc tree_sinks {net} {
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                lappend sinks $iterm
            } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq "CLK"} {
                lappend sinks {*}[tree_sinks [[$inst findITerm GCLK] getNet]]
            } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
            }
        }
        return $sinks
    }

    # Gates whose own tree is deep go straight on a region buffer, one stage nearer the root.
    refresh_timing
    array unset net_drivers
    set gates {}
    set deep_gates {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]] && [clock_root $inst] eq "core_clk"} {
            lappend gates $inst
            set clock_pin [$inst findITerm CLK]
            set latest [tcl::mathfunc::max {*}[lmap sink [tree_sinks [[$inst findITerm GCLK] getNet]] {pin_arrival $sink}]]
            if {$latest - [pin_arrival $clock_pin] > $deep_gate_delay} {
                lappend deep_gates $inst
            }
            $clock_pin disconnect
        }
    }

    # Old gate tree, now without loads
    set removed 0
    while 1 {
        set idle {}
        foreach inst [$block getInsts] {
            if {![string match clkbuf_* [$inst getName]]} continue
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL" || ![llength [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
                lappend idle $inst
            }
        }
        if {![llength $idle]} break
        foreach inst $idle {
            set output [[$inst findITerm Y] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
    puts "GATE TREE $removed buffers removed"

    # Repeaters from one point to another, the first a short hop from the start so that the
    # driving net stays short, then evenly at most trunk_spacing microns apart. Returns the
    # last net.
    proc repeater_chain {net from to name} {
        global trunk_spacing trunk_first_hop dbu root_buffer
        lassign $from x0 y0
        lassign $to x1 y1
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        if {$length < $trunk_first_hop + $trunk_spacing / 2} {
            return $net
        }
        set segments [expr {int(ceil(($length - $trunk_first_hop) / $trunk_spacing))}]
        for {set stage 0} {$stage < $segments} {incr stage} {
            set distance [expr {$trunk_first_hop + $stage * ($length - $trunk_first_hop) / $segments}]
            set fraction [expr {$distance / $length}]
            set location [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
            set net [add_buffer $root_buffer ${name}_[expr {$stage + 1}] $location $net]
        }
        return $net
    }

    # Root buffer at the port, ahead of the register tree and the gate trunk, so that the
    # port drives one short net.
    set port_net [[$block findBTerm core_clk] getNet]
    set root_buffer [$db findMaster BUFx16f_ASAP7_75t_L]
    set tap_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
    set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set root_location [centre [$block findBTerm core_clk]]
    set root_location [list [lindex $root_location 0] [expr {[lindex $root_location 1] + round(2 * $dbu)}]]
    set root_net [add_buffer $root_buffer clkbuf_root $root_location $port_net]
    set index 0
    foreach iterm $port_loads {
        set inst [$iterm getInst]
        $iterm disconnect
        # A lone buffer between the port and the register tree only adds a stage.
        if {[is_repeater $inst] && [llength [[[$inst findITerm Y] getNet] getITerms]] == 2} {
            set output [[$inst findITerm Y] getNet]
            set next [lindex [lmap load [$output getITerms] {expr {[$load getInst] eq $inst ? [continue] : $load}}] 0]
            odb::dbInst_destroy $inst
            $next disconnect
            odb::dbNet_destroy $output
            set iterm $next
            set inst [$iterm getInst]
        }
        $iterm connect [repeater_chain $root_net $root_location [centre $inst] clkbuf_register_feed_[incr index]]
    }

    set taps [grid_groups [lmap gate $gates {list {*}[centre $gate] $gate}] $gate_tap_pitch $gate_tap_loads]
    set tap_items {}
    foreach group $taps {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        lappend tap_items [list $x $y $group]
    }
    set regions [grid_groups $tap_items $gate_region_pitch $gate_region_loads]
    set region_index 0
    set tap_index 0
    foreach region $regions {
        set x [expr {round([tcl::mathop::+ {*}[lmap item $region {lindex $item 0}]] / double([llength $region]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $region {lindex $item 1}]] / double([llength $region]))}]
        set feed [repeater_chain $root_net $root_location [list $x $y] clkbuf_gate_feed_$region_index]
        set region_net [add_buffer $root_buffer clkbuf_gate_region_$region_index [list $x $y] $feed]
        foreach tap $region {
            lassign $tap x y group
            set shallow [lmap item $group {expr {[lindex $item 2] in $deep_gates ? [continue] : [lindex $item 2]}}]
            foreach gate [lmap item $group {lindex $item 2}] {
                if {$gate in $deep_gates} {
                    [$gate findITerm CLK] connect $region_net
                }
            }
            if {![llength $shallow]} continue
            set tap_net [add_buffer $tap_buffer clkbuf_gate_tap_$tap_index [list $x $y] $region_net]
            foreach gate $shallow {
                [$gate findITerm CLK] connect $tap_net
            }
            incr tap_index
        }
        incr region_index
    }
    puts "GATE TRUNK [llength $gates] clock gates on $tap_index taps in $region_index regions, [llength $deep_gates] on the region buffers"

    # GATE SIZE
    # An x1 gate in front of a local tree adds about 40 ps and loads the tree's root with up to
    # 65 ps of transition. Such gates take the x4 size, which has the same footprint height and
    # is only 0.16 um wider.
    set strong_gate [$db findMaster ICGx4_ASAP7_75t_L]
    set resized_gates 0
    foreach gate $gates {
        set output [[$gate findITerm GCLK] getNet]
        if {$output eq "NULL"} continue
        foreach iterm [$output getITerms] {
            if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                $gate swapMaster $strong_gate
                incr resized_gates
                break
            }
        }
    }
    puts "GATE SIZE $resized_gates clock gates in front of a local tree made x4"

    # CLOCK TRANSITION
    # A buffer whose loads see more than clock_slew_target gets the next stronger size. The
    # builder's root of reg_clk drives sixteen buffers, and some trunk nets are long.
    set buffer_ladder {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    set gate_ladder {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    set split_count 0
    set relay_count 0

    # The reg_clk port drives the builder's root 40 um inside through the port's BUFx4
    # driving cell, which read 59 ps at that root in r13 and is not a net the sizing below
    # can reach. A root buffer beside the port takes the net, as for core_clk.
    set port_net [[$block findBTerm reg_clk] getNet]
    set port_loads [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    lassign [centre [$block findBTerm reg_clk]] x y
    set y [expr {$y > [[$block getDieArea] yMax] / 2 ? $y - round(2 * $dbu) : $y + round(2 * $dbu)}]
    set register_root [add_buffer $root_buffer clkbuf_root_reg_clk [list $x $y] $port_net]
    foreach iterm $port_loads {
        $iterm disconnect
        $iterm connect $register_root
    }

    # A net still over the target behind the strongest buffer is limited by its wire when
    # loads sit more than relay_distance from the driver, which a stronger or cloned driver at
    # the same spot does not help. Those loads move behind relay buffers spaced evenly towards
    # their centre, at most trunk_spacing apart. In r13, three such nets each drove one leaf
    # 80 to 117 um away and read 57 to 66 ps after four splits.
    proc relay_clock_net {net driver} {
        global dbu relay_distance trunk_spacing root_buffer relay_count
        lassign [centre [$driver getInst]] x0 y0
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [centre [$iterm getInst]] x y
            if {abs($x - $x0) + abs($y - $y0) > $relay_distance * $dbu} {
                lappend far [list $x $y $iterm]
            }
        }
        if {![llength $far]} {
            return 0
        }
        set x1 [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 0}]] / double([llength $far])}]
        set y1 [expr {[tcl::mathop::+ {*}[lmap load $far {lindex $load 1}]] / double([llength $far])}]
        set length [expr {(abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
        set stages [expr {max(1, int(ceil($length / $trunk_spacing)) - 1)}]
        for {set stage 1} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / ($stages + 1)}]
            set location [list [expr {round($x0 + $fraction * ($x1 - $x0))}] [expr {round($y0 + $fraction * ($y1 - $y0))}]]
            set net [add_buffer $root_buffer clkbuf_relay_$relay_count $location $net]
            incr relay_count
        }
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        return 1
    }

    # A net still over the target behind the strongest buffer is split: a second buffer of
    # that size beside it, fed from the same net, takes the half of the loads at one end of
    # the net's longer side. In r12 three such nets reached 65.5 ps on extracted wires. A
    # buffer on a clock port is left alone, since a second one would load the port's driver.
    proc split_clock_net {net driver} {
        global block split_count
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        if {[lindex [net_driver $input] 0] ne "pin"} {
            return 0
        }
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [list {*}[centre [$iterm getInst]] $iterm] : [continue]}}]
        if {[llength $loads] < 2} {
            return 0
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -index $axis $loads]
        set far [lrange $loads [expr {[llength $loads] / 2}] end]
        set clone [odb::dbInst_create $block [$inst getMaster] clkbuf_split_$split_count]
        set feed [odb::dbNet_create $block clknet_split_$split_count]
        incr split_count
        $feed setSigType CLOCK
        $clone setLocation {*}[$inst getLocation]
        $clone setPlacementStatus PLACED
        [$clone findITerm A] connect $input
        [$clone findITerm Y] connect $feed
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $feed
        }
        return 1
    }

    # A leaf net with loads beyond relay_distance takes no relay, because the registers
    # behind it would arrive a stage after the others on the leaf (20 ps in r14). Its buffer
    # moves half way from its driver towards the centre of its loads instead, where that
    # brings its farthest load closer, so that the input and output wires share the
    # distance. The balancing below then times the moved leaf.
    proc is_leaf_net {net} {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                return 1
            }
        }
        return 0
    }

    proc move_leaf_buffer {net driver} {
        global dbu relay_distance
        set buffer [$driver getInst]
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [centre [$iterm getInst]] : [continue]}}]
        lassign [net_driver [[$buffer findITerm A] getNet]] kind feed
        if {![llength $loads] || $kind ne "pin"} {
            return 0
        }
        lassign [centre $buffer] x0 y0
        set reach [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 0] - $x0) + abs([lindex $load 1] - $y0)}}]]
        if {$reach <= $relay_distance * $dbu} {
            return 0
        }
        set load_x [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 0}]] / double([llength $loads])}]
        set load_y [expr {[tcl::mathop::+ {*}[lmap load $loads {lindex $load 1}]] / double([llength $loads])}]
        lassign [centre [$feed getInst]] feed_x feed_y
        set x1 [expr {round(($feed_x + $load_x) / 2.0)}]
        set y1 [expr {round(($feed_y + $load_y) / 2.0)}]
        set after [tcl::mathfunc::max {*}[lmap load $loads {expr {abs([lindex $load 0] - $x1) + abs([lindex $load 1] - $y1)}}]]
        if {$after >= $reach} {
            return 0
        }
        set box [$buffer getBBox]
        $buffer setLocation [expr {$x1 - ([$box xMax] - [$box xMin]) / 2}] [expr {$y1 - ([$box yMax] - [$box yMin]) / 2}]
        $buffer setPlacementStatus PLACED
        return 1
    }

    proc strengthen_clock_drivers {} {
        global block db clock_slew_target buffer_ladder gate_ladder net_drivers
        array unset net_drivers
        refresh_timing
        set resized 0
        set split 0
        set relayed 0
        set moved 0
        set stuck {}
        foreach port {core_clk reg_clk} {
            set pending [list [[$block findBTerm $port] getNet]]
            while {[llength $pending]} {
                set pending [lassign $pending net]
                set worst 0.0
                foreach iterm [$net getITerms] {
                    if {![$iterm isInputSignal]} continue
                    set inst [$iterm getInst]
                    set worst [expr {max($worst, [pin_slew $iterm])}]
                    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                        lappend pending [[$inst findITerm GCLK] getNet]
                    } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                        lappend pending [[$inst findITerm Y] getNet]
                    }
                }
                lassign [net_driver $net] kind driver
                if {$worst <= $clock_slew_target || $kind ne "pin"} continue
                set ladder $buffer_ladder
                if {[string match ICG* [[[$driver getInst] getMaster] getName]]} {
                    set ladder $gate_ladder
                }
                set size [lsearch $ladder [[[$driver getInst] getMaster] getName]]
                if {$size >= 0 && $size < [llength $ladder] - 1} {
                    [$driver getInst] swapMaster [$db findMaster [lindex $ladder [expr {$size + 1}]]]
                    incr resized
                } elseif {$ladder eq $buffer_ladder && $size >= 0 && [is_leaf_net $net]} {
                    if {[move_leaf_buffer $net $driver]} {
                        incr moved
                    } elseif {[split_clock_net $net $driver]} {
                        incr split
                    } else {
                        lappend stuck [format "%s %.1f ps" [$net getName] $worst]
                    }
                } elseif {$ladder eq $buffer_ladder && $size >= 0 && [relay_clock_net $net $driver]} {
                    incr relayed
                } elseif {$ladder eq $buffer_ladder && $size >= 0 && [split_clock_net $net $driver]} {
                    incr split
                } else {
                    lappend stuck [format "%s %.1f ps" [$net getName] $worst]
                }
            }
        }
        puts "CLOCK TRANSITION $resized clock buffers made stronger, $split nets split, $relayed relayed, $moved leaf buffers moved, [llength $stuck] left over the target[expr {[llength $stuck] ? ": [join $stuck {, }]" : ""}]"
        return [expr {$resized + $split + $relayed + $moved}]
    }

    proc pin_slew {iterm} {
        return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max]
    }

    strengthen_clock_drivers
    strengthen_clock_drivers

    # LATE GATES
    # The trunk reaches some gates through a region buffer 40 um or more away, and their deep
    # local trees then set the latest arrival, which every other branch is delayed to. A gate
    # whose registers arrive after late_gate_limit moves to the trunk net nearby whose driver
    # switches earliest, if that gains leaf_move_gain or more at its clock pin. The search
    # runs again once the macros hang on the tree, because their load and the relays that
    # follow it delay some region buffers further.
    proc move_late_gates {} {
        global block gates dbu late_gate_limit leaf_move_gain gate_move_distance net_drivers
        array unset net_drivers
        refresh_timing
        set trunk_drivers {}
        foreach inst [$block getInsts] {
            if {[regexp {^clkbuf_(gate_region|gate_tap|gate_feed|register_feed)} [$inst getName]]} {
                lappend trunk_drivers [list $inst {*}[centre $inst] [pin_arrival [$inst findITerm Y]]]
            }
        }
        set moved 0
        set late_gates 0
        foreach gate $gates {
            set sinks [tree_sinks [[$gate findITerm GCLK] getNet]]
            if {![llength $sinks]} continue
            set latest [tcl::mathfunc::max {*}[lmap sink $sinks {pin_arrival $sink}]]
            if {$latest <= $late_gate_limit} continue
            incr late_gates
            lassign [centre $gate] x y
            set clock_pin [$gate findITerm CLK]
            set current [[$clock_pin getNet] getName]
            set best [expr {[pin_arrival $clock_pin] - $leaf_move_gain}]
            set target ""
            foreach entry $trunk_drivers {
                lassign $entry driver driver_x driver_y arrival
                set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
                if {$distance <= $gate_move_distance && $arrival + 0.4 * $distance < $best} {
                    set best [expr {$arrival + 0.4 * $distance}]
                    set target [[$driver findITerm Y] getNet]
                }
            }
            if {$target ne "" && [$target getName] ne $current} {
                $clock_pin disconnect
                $clock_pin connect $target
                incr moved
            }
        }
        puts "LATE GATES $late_gates found, $moved moved to an earlier trunk net"
    }
    move_late_gates
    strengthen_clock_drivers

    # LATE LEAVES
    # A register-tree leaf at the end of a long wire of the builder arrives up to 30 ps after
    # the rest. Such a leaf moves to a net of the gate trunk nearby whose driver switches
    # earlier than the leaf's input by leaf_move_gain or more.
    array unset net_drivers
    set port_net [[$block findBTerm core_clk] getNet]
    set arrivals [lmap sink [tree_sinks $port_net] {expr {[is_flop [$sink getInst]] ? [list [pin_arrival $sink] $sink] : [continue]}}]
    set latest [tcl::mathfunc::max {*}[lmap entry $arrivals {lindex $entry 0}]]
    set late_leaves {}
    foreach entry $arrivals {
        lassign $entry arrival sink
        lassign [net_driver [$sink getNet]] kind driver
        if {$arrival > $latest - 20 && $kind eq "pin" && [string match clkbuf_leaf_*_core_clk_regs [[$driver getInst] getName]]} {
            lappend late_leaves [$driver getInst]
        }
    }
    set trunk_drivers {}
    foreach inst [$block getInsts] {
        if {[regexp {^clkbuf_(root|gate_region|gate_tap|gate_feed|register_feed)} [$inst getName]]} {
            lappend trunk_drivers [list $inst {*}[centre $inst] [pin_arrival [$inst findITerm Y]]]
        }
    }
    set moved 0
    foreach leaf [lsort -unique $late_leaves] {
        lassign [centre $leaf] x y
        set input [$leaf findITerm A]
        set best [expr {[pin_arrival $input] - $leaf_move_gain}]
        set target ""
        foreach entry $trunk_drivers {
            lassign $entry driver driver_x driver_y arrival
            set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
            if {$distance <= $leaf_move_distance && $arrival + 0.3 * $distance < $best} {
                set best [expr {$arrival + 0.3 * $distance}]
                set target [[$driver findITerm Y] getNet]
            }
        }
        if {$target ne ""} {
            $input disconnect
            $input connect $target
            incr moved
        }
    }
    puts "LATE LEAVES [llength [lsort -unique $late_leaves]] found, $moved moved to the gate trunk"

    # BALANCE
    # Early branches are delayed by a buffer on their net, as near the root as the latest
    # sink below allows, until every register and macro clock pin of core_clk lies within
    # balance_window of the latest register. A round adds at most one buffer to any path and
    # is then timed again, because added delays that were only estimated overshot the target
    # by up to 40 ps.
    proc branch_range {net} {
        global branch_range
        set low 1e9
        set high -1e9
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_flop $inst] || [[$inst getMaster] isBlock]} {
                set arrival [pin_arrival $iterm]
                set low [expr {min($low, $arrival)}]
                set high [expr {max($high, $arrival)}]
                continue
            }
            set output NULL
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                set output [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $inst]} {
                set output [[$inst findITerm Y] getNet]
            }
            if {$output ne "NULL"} {
                lassign [branch_range $output] child_low child_high
                set low [expr {min($low, $child_low)}]
                set high [expr {max($high, $child_high)}]
            }
        }
        set branch_range($net) [list $low $high]
        return [list $low $high]
    }

    proc child_nets {net} {
        set children {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend children [[$inst findITerm GCLK] getNet]
            } elseif {[is_repeater $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
                lappend children [[$inst findITerm Y] getNet]
            }
        }
        return $children
    }

    proc pad_branch {net} {
        global branch_range balance_target balance_window balance_step pad_count block pad_buffer buffer_ladder
        lassign $branch_range($net) low high
        if {$low > $high} return
        set children [child_nets $net]
        lassign [net_driver $net] kind driver
        # The added buffer takes over the driver's load at the driver's size, so it adds about
        # the driver's own delay. A gate's delay says less, and the default step stands.
        set step $balance_step
        if {$kind eq "pin" && [is_repeater [$driver getInst]]} {
            set step [expr {max($balance_step - 10, [pin_arrival $driver] - [pin_arrival [[$driver getInst] findITerm A]])}]
        }
        if {$kind eq "pin" && $low < $balance_target - $balance_window
                && $high + $step + 5 <= $balance_target} {
            set master [[$driver getInst] getMaster]
            if {[lsearch $buffer_ladder [$master getName]] < [lsearch $buffer_ladder [$pad_buffer getName]]} {
                set master $pad_buffer
            }
            set inst [odb::dbInst_create $block $master clkbuf_pad_$pad_count]
            $inst setLocation {*}[[$driver getInst] getLocation]
            $inst setPlacementStatus PLACED
            set feed [odb::dbNet_create $block clknet_pad_$pad_count]
            $feed setSigType CLOCK
            $driver disconnect
            $driver connect $feed
            [$inst findITerm A] connect $feed
            [$inst findITerm Y] connect $net
            incr pad_count
            return
        } else {
            # An early register or macro straight on a net of the upper tree gets a buffer
            # of its own.
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || !([is_flop $inst] || [[$inst getMaster] isBlock])} continue
                set arrival [pin_arrival $iterm]
                if {$arrival >= $balance_target - $balance_window || $arrival + $balance_step > $balance_target} continue
                set buffer [odb::dbInst_create $block $pad_buffer clkbuf_pad_$pad_count]
                $buffer setLocation {*}[$inst getLocation]
                $buffer setPlacementStatus PLACED
                set feed [odb::dbNet_create $block clknet_pad_$pad_count]
                $feed setSigType CLOCK
                $iterm disconnect
                [$buffer findITerm A] connect $net
                [$buffer findITerm Y] connect $feed
                $iterm connect $feed
                incr pad_count
            }
        }
        foreach child $children {
            pad_branch $child
        }
    }

    # MACRO CLOCK PINS
    # Each macro gets a strong buffer of its own beside an ungated leaf that clocked the
    # flops or gates on its net before the tree, driven from the same net, and trunk
    # repeaters on the way to its pin. Among the leaves within 40 um of the nearest, the one
    # with the earliest predicted arrival (0.5 ps a micron after the leaf's input) is taken,
    # because the balancing below can delay a macro by
    # timed buffers but cannot correct a late one. The macros' inputs need 50 ps of hold, so
    # a macro clocked at the early end of the balance window needs fewer hold buffers.
    array unset net_drivers
    set port_net [[$block findBTerm core_clk] getNet]
    set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
    set count 0
    foreach entry $macro_clocks {
        lassign $entry pin sinks
        lassign [centre $pin] x y
        set leaves [dict create]
        foreach sink $sinks {
            lassign [net_driver [$sink getNet]] kind driver
            if {$kind eq "pin" && [is_repeater [$driver getInst]]} {
                lassign [[$driver getInst] getLocation] leaf_x leaf_y
                dict set leaves [$driver getInst] [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
            }
        }
        set nearest [tcl::mathfunc::min {*}[dict values $leaves]]
        set best {}
        dict for {leaf distance} $leaves {
            if {$distance > $nearest + 40} continue
            set predicted [expr {[pin_arrival [$leaf findITerm A]] + 0.5 * $distance}]
            if {$best eq "" || $predicted < [lindex $best 0]} {
                set best [list $predicted $leaf $distance $predicted]
            }
        }
        lassign $best error leaf distance predicted
        lassign [$leaf getLocation] leaf_x leaf_y

        # The clock pin loads 25 fF, so the last buffer stands at the pin.
        set stages [expr {max(1, int(ceil($distance / $trunk_spacing)))}]
        set net [[$leaf findITerm A] getNet]
        for {set stage 0} {$stage <= $stages} {incr stage} {
            set fraction [expr {double($stage) / $stages}]
            set location [list [expr {round($leaf_x + $fraction * ($x - $leaf_x))}] [expr {round($leaf_y + $fraction * ($y - $leaf_y))}]]
            set net [add_buffer [expr {$stage == $stages ? $root_buffer : $macro_buffer}] clkbuf_macro_${count}_$stage $location $net]
        }
        $pin connect $net
        puts [format "MACRO %s beside %s, %.1f um away, %d buffers, %.1f ps predicted" \
            [[$pin getInst] getName] [$leaf getName] $distance [expr {$stages + 1}] $predicted]
        incr count
    }

    # The target is the latest register once the macros hang on the tree, whose extra
    # load delays some trunk nets.
    strengthen_clock_drivers
    move_late_gates
    strengthen_clock_drivers
    set arrivals [lsort -real [lmap sink [tree_sinks $port_net] {expr {[is_flop [$sink getInst]] ? [pin_arrival $sink] : [continue]}}]]
    set balance_target [lindex $arrivals end]
    puts [format "REGISTERS %.1f to %.1f ps before balancing" [lindex $arrivals 0] $balance_target]

    set pad_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
    set pad_count 0
    for {set round 1} {$round <= $balance_rounds} {incr round} {
        detailed_placement
        strengthen_clock_drivers
        array unset branch_range
        lassign [branch_range $port_net] low high
        set before $pad_count
        pad_branch $port_net
        puts [format "BALANCE round %d: %.1f to %.1f ps, %d buffers added" $round $low $high [expr {$pad_count - $before}]]
        if {$pad_count == $before} break
    }
    strengthen_clock_drivers
    set arrivals [lsort -real -index 0 [lmap sink [tree_sinks $port_net] {list [pin_arrival $sink] [[$sink getInst] getName] [[$sink getNet] getName]}]]
    foreach entry [concat [lrange $arrivals 0 2] [lrange $arrivals end-4 end]] {
        puts [format "BALANCE %.1f ps at %s on %s" {*}$entry]
    }
    array unset net_drivers
    estimate_parasitics -placement
    detailed_placement

    # Legalizing moves stacked balance buffers and the gates beside them by up to 20 um, so
    # the drivers are sized again.
    strengthen_clock_drivers

    write_db $build_dir/cts_tree.odb
    exec env NAREW_CTS_STEP=repair openroad -exit -no_splash -threads $thread_count [info script] >@ stdout 2>@ stderr
    exit
}

# SPARE CELLS
# Spare cells and their tie nets must stay exactly as placed, since a later metal change
# builds on them. Their clock pins are tied, so the tree never reaches them.
set spare_cells [get_cells -quiet spare_*]
if {[llength $spare_cells]} {
    set_dont_touch $spare_cells
    set_dont_touch [get_nets -quiet -of_objects $spare_cells]
}

# SCAN CHAIN ORDER
# The chains were stitched by location before the tree, so most links joined flops on
# two leaves and needed hold buffers (3,069 of r12's 4,081). They are stitched again
# leaf by leaf.
source flow/scan_reorder.tcl
reorder_scan_chains $block $build_dir/scan_chains.txt $build_dir/scan_chains_cts.txt

# PROPAGATED CLOCKS
# The constraints are read again with the tree in place, so that the port budgets count
# from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/narew_acl_func.sdc
unset_case_analysis [get_ports $scan_enable_port]
estimate_parasitics -placement
report_clock_latency -scenes SS -digits 1
report_clock_skew -scenes SS -digits 1

# TIMING REPAIR
# The macros' 50 ps of hold is their Liberty's hold time, so it needs no margin here.
# Setup is repaired in functional mode only. For hold, the scan enable is left free
# again, so that the shift paths are repaired too. r10 lost 27 ps of setup from this
# stage's estimate to the extracted routed design, so setup keeps a margin here.
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup -setup_margin 25
unset_case_analysis [get_ports $scan_enable_port]

# Hold is repaired fresh at both corners, as sign-off checks FF, and aged once more only
# where SS then misses, so that no buffer goes in for aged hold at FF, which is not checked.
set cells_before_hold [llength [$block getInsts]]
set_role_derates fast
repair_timing -hold -hold_margin 5
set_role_derates slow
if {[sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene SS] min]] < 5} {
    repair_timing -hold -hold_margin 5
}
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "HOLD BUFFERS $hold_buffers"

# DETAILED PLACEMENT
detailed_placement

# TRUNK CELLS OFF THE M6 STRAPS
# A trunk pin under a VDD and VSS pair of M6 straps cannot go straight up to M6, and a
# trunk that leaves it along the pair finds no track for its double spacing, so the
# detailed router takes it down to M3 and M4. Cells with a pin on a trunk net leave the
# pairs' rows, two M6 pitches clear, while every other cell is held in place.
set m6_pitch [[[ord::get_db_tech] findLayer M6] getPitch]
set strap_rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M6" || [$box getDX] < [$box getDY]} continue
            lappend strap_rows [list [expr {[$box yMin] - 2 * $m6_pitch}] [expr {[$box yMax] + 2 * $m6_pitch}]]
        }
    }
}
if {![llength $strap_rows]} {
    error "no M6 power strap found"
}
set strap_bands {}
foreach row [lsort -integer -index 0 $strap_rows] {
    lassign $row low high
    if {[llength $strap_bands] && $low <= [lindex $strap_bands end 1]} {
        lset strap_bands end 1 [expr {max([lindex $strap_bands end 1], $high)}]
    } else {
        lappend strap_bands [list $low $high]
    }
}

proc under_strap {inst} {
    global strap_bands
    set box [$inst getBBox]
    foreach band $strap_bands {
        if {[$box yMin] < [lindex $band 1] && [$box yMax] > [lindex $band 0]} {
            return 1
        }
    }
    return 0
}

set trunk_cells [dict create]
foreach net [$block getNets] {
    if {[is_clock_trunk $net]} {
        foreach iterm [$net getITerms] {
            dict set trunk_cells [$iterm getInst] 1
        }
    }
}
set under [llength [lmap inst [dict keys $trunk_cells] {expr {[under_strap $inst] ? $inst : [continue]}}]]

set held {}
foreach inst [$block getInsts] {
    if {![dict exists $trunk_cells $inst] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend held $inst
    }
}
set die [$block getDieArea]
set blockages [lmap band $strap_bands {odb::dbBlockage_create $block [$die xMin] [lindex $band 0] [$die xMax] [lindex $band 1]}]
detailed_placement
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set left [llength [lmap inst [dict keys $trunk_cells] {expr {[under_strap $inst] ? $inst : [continue]}}]]
puts "TRUNK CELLS [dict size $trunk_cells], $under under the M6 strap pairs moved clear, $left left"
if {$left} {
    error "$left trunk cells still under the M6 strap pairs"
}

optimize_mirroring
check_placement -verbose

# TRUNK RULE
# Nets above the leaf buffers (is_clock_trunk) take double spacing on M6. They route on
# M6 and M7 by the clock layer range, which the global router applies to those nets only.
create_ndr -name clock_trunk -spacing {M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
    if {[is_clock_trunk $net]} {
        $net setNonDefaultRule $trunk_rule
        incr trunks
    }
}
puts "TRUNKS $trunks clock nets above the leaf buffers on rule clock_trunk"

connect_supplies
write_stage cts

# REPORTS
proc report_to {file script} {
    global build_dir
    sta::redirect_file_begin $build_dir/$file
    uplevel 1 $script
    sta::redirect_file_end
    puts "REPORT $build_dir/$file"
}

proc slack_summary {label scene direction} {
    set scene [sta::find_scene $scene]
    return "$label [sta::format_time [sta::worst_slack_scene $scene $direction] 1] ps worst,\
        [sta::format_time [sta::total_negative_slack_scene_cmd $scene $direction] 1] ps total"
}

# Reported as signoff reads the modes, with the scan enable held again. The macro inputs
# are reported apart.
read_sdc constraints/narew_acl_func.sdc
estimate_parasitics -placement
puts "CELLS [llength [$block getInsts]] instances, macros and taps included"
# Insertion and spread over every flop and macro clock pin, at SS with the late derate.
foreach clock {core_clk reg_clk} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ SDFH* || ref_name =~ DFF* || ref_name =~ fakeram*"] \
            -filter "name == CLK || name == clk"] {
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 1 && [get_property $clocks full_name] eq $clock} {
            lappend arrivals [get_property $pin arrival_max_rise]
        }
    }
    set arrivals [lsort -real $arrivals]
    puts [format "CLOCK %s %d pins, insertion %.1f to %.1f ps, spread %.1f ps" $clock [llength $arrivals] \
        [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
}
report_to cts_clock.rpt {
    report_clock_latency -scenes SS -digits 1
    report_clock_skew -scenes SS -digits 1
}
puts [slack_summary "SETUP SS" SS max]
puts [slack_summary "HOLD SS" SS min]
report_to cts_setup_ss.rpt {
    report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/narew_acl_func.sdc
puts [slack_summary "HOLD FF" FF min]
set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram*"] -filter "direction == input && name != clk"]
report_to cts_hold_ff.rpt {
    report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    puts "Macro inputs at FF"
    report_checks -path_delay min -scenes FF -to $macro_inputs -group_path_count 3 -digits 1
    puts "Macro inputs at SS"
    report_checks -path_delay min -scenes SS -to $macro_inputs -group_path_count 3 -digits 1
}
