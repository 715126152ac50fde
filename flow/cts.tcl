source flow/common.tcl
set_thread_count $thread_count
set build_dir build/flow2
load_stage $build_dir/stitch.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_routing_layers -signal $signal_layers -clock M6-M7
set_dont_use $place_dont_use
unset_case_analysis [get_ports $scan_enable_port]

# The platform's clock wire is far more resistive than M5, where most of the tree runs.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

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
# LVT buffers, because RVT ones would exceed the insertion limit.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers \
    -sink_clustering_enable -balance_levels -repair_clock_nets -apply_ndr none

# The north-row macros lie 50 to 100 um from the nearest ungated leaf, and the ungated
# leaves arrive from 170 to 360 ps. Each macro gets a strong buffer of its own beside a
# leaf buffer, driven from the same net, and repeaters every 40 um on the way to its pin.
# Among the leaves within 40 um of the nearest, the one whose predicted arrival (40 ps
# plus 0.75 ps a micron after the leaf's input) comes closest to the median arrival of
# the flops that shared the macro's net is taken.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set macro_buffer [$db findMaster BUFx12f_ASAP7_75t_L]
set repeater_master [$db findMaster BUFx6f_ASAP7_75t_L]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach entry $macro_clocks {
    lassign $entry pin sinks
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set flop_arrivals {}
    set leaves [dict create]
    foreach sink $sinks {
        set inst [$sink getInst]
        if {[is_flop $inst]} {
            lappend flop_arrivals [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
        }
        lassign [net_driver [$sink getNet]] kind driver
        if {$kind eq "pin" && [is_repeater [$driver getInst]]} {
            lassign [[$driver getInst] getLocation] leaf_x leaf_y
            dict set leaves [$driver getInst] [expr {double(abs($leaf_x - $x) + abs($leaf_y - $y)) / $dbu}]
        }
    }
    set flop_arrivals [lsort -real $flop_arrivals]
    set target [lindex $flop_arrivals [expr {[llength $flop_arrivals] / 2}]]
    set nearest [tcl::mathfunc::min {*}[dict values $leaves]]
    set best {}
    dict for {leaf distance} $leaves {
        if {$distance > $nearest + 40} continue
        set arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
        set predicted [expr {$arrival + 40 + 0.75 * $distance}]
        set error [expr {abs($predicted - $target)}]
        if {$best eq "" || $error < [lindex $best 0]} {
            set best [list $error $leaf $distance $predicted]
        }
    }
    lassign $best error leaf distance predicted
    lassign [$leaf getLocation] leaf_x leaf_y

    set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
    [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
    $buffer setLocation $leaf_x $leaf_y
    $buffer setPlacementStatus PLACED
    set stages [expr {int($distance / 40)}]
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set net [odb::dbNet_create $block clknet_macro_${count}_$stage]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        if {$stage == $stages} break
        set buffer [odb::dbInst_create $block $repeater_master clkbuf_macro_${count}_$stage]
        [$buffer findITerm A] connect $net
        set fraction [expr {($stage + 1.0) / ($stages + 1)}]
        $buffer setLocation [expr {round($leaf_x + $fraction * ($x - $leaf_x))}] \
            [expr {round($leaf_y + $fraction * ($y - $leaf_y))}]
        $buffer setPlacementStatus PLACED
    }
    $pin connect $net
    puts [format "MACRO %s beside %s, %.1f um away, %d repeaters, %.1f ps predicted for %.1f ps" \
        [[$pin getInst] getName] [$leaf getName] $distance $stages $predicted $target]
    incr count
}
array unset net_drivers
detailed_placement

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
# again, so that the shift paths are repaired too.
repair_design -slew_margin $repair_margin -cap_margin $repair_margin
set_case_analysis 0 [get_ports $scan_enable_port]
repair_timing -setup
unset_case_analysis [get_ports $scan_enable_port]
set cells_before_hold [llength [$block getInsts]]
repair_timing -hold -hold_margin 5
set hold_buffers [expr {[llength [$block getInsts]] - $cells_before_hold}]
puts "HOLD BUFFERS $hold_buffers"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TRUNK RULE
# Nets above the leaf buffers take double spacing on M6. They route on M6 and M7 by the
# clock layer range, which the global router applies to those nets only.
create_ndr -name clock_trunk -spacing {M6 *2}
set trunk_rule [$block findNonDefaultRule clock_trunk]
set trunks 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} continue
    set leaf 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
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
