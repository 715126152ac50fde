source flow/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/route.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock M6-M7
set_route_adjustment
set_dont_use $place_dont_use

# ENGINEERING CHANGE ON THE ROUTED DESIGN
# The last slew, setup and hold misses are repaired on the extracted wires, where the estimates
# of the earlier stages no longer hold. Only new and resized cells move, and only the
# nets whose pins were added, moved or resized are routed again.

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

proc slew_violations {} {
    return [sta::max_slew_violation_count]
}

proc extract {} {
    global platform_dir build_dir
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/eco_extracted.spef
    foreach corner {SS FF} {
        read_spef -corner $corner $build_dir/eco_extracted.spef
    }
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

extract
puts "ECO BEFORE: [slack_summary {SETUP SS} SS max]; [slack_summary {HOLD FF} FF min];\
    [slew_violations] slew violations"

set before [instance_state $block]
global_route -start_incremental

# ELECTRICAL REPAIR
# A smaller margin than the earlier stages: these wires are extracted, not estimated.
repair_design -slew_margin 5 -cap_margin 5

# SETUP REPAIR
# Functional mode only, as in the tree stage.
repair_timing -setup -setup_margin 3

# HOLD REPAIR
# The scan enable is left free, so that shift paths are repaired too; setup is protected
# by repair_timing itself.
unset_case_analysis [get_ports $scan_enable_port]
repair_timing -hold -hold_margin 3
set_case_analysis 0 [get_ports $scan_enable_port]

# CHANGES
# Cells that are new or resized move in legalization. Nets that gained, lost or moved a
# pin are counted.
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
    if {$master ne $old_master} {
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

global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# WIRES
# With the old wires kept on the other nets, the router stopped in its first pass with
# connectivity breaks on 1,967 nets, most of them untouched (r12). Every signal wire is
# therefore removed, and the router starts again from the guides.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
    }
}
puts "ECO [llength $touched] new or resized cells, $removed removed, [dict size $changed_nets] nets changed, $rerouted nets to route again"

detailed_route -output_drc $build_dir/eco_drc.rpt -drc_report_iter_step 10 -verbose 1
connect_supplies
write_stage eco

# FIGURES
if {![file exists $build_dir/eco_drc.rpt]} {
    error "no DRC report from the router"
}
set report [open $build_dir/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ECO DRC $drc_count violations"

extract
puts "ECO AFTER: [slack_summary {SETUP SS} SS max]; [slack_summary {HOLD FF} FF min];\
    [slew_violations] slew violations"
report_to eco_slew_ss.rpt {
    report_check_types -max_slew -max_capacitance -violators
}
