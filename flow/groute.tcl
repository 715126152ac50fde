source flow/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/cts.odb
set block [ord::get_db_block]

# GLOBAL ROUTE
# The clock layer range binds only the trunk nets above the leaf buffers, which keep
# their M6 rule from the tree stage. Leaf nets route as signals.
set_routing_layers -signal $signal_layers -clock M6-M7
set_route_adjustment
global_route -congestion_report_file $build_dir/groute_congestion.rpt -verbose
write_stage groute
write_guides $build_dir/groute.guide

# TRUNK LAYERS
# Wire length of the trunk nets (is_clock_trunk) by layer, from their routing guides.
set trunk_length [dict create]
foreach net [$block getNets] {
    if {![is_clock_trunk $net]} continue
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set length [expr {max([$box dx], [$box dy]) / double([$block getDbUnitsPerMicron])}]
        set layer [[$guide getLayer] getName]
        if {![dict exists $trunk_length $layer]} {
            dict set trunk_length $layer 0.0
        }
        dict set trunk_length $layer [expr {[dict get $trunk_length $layer] + $length}]
    }
}
set total [tcl::mathop::+ 0 {*}[dict values $trunk_length]]
dict for {layer length} $trunk_length {
    puts [format "TRUNK %s %.1f um of guides, %.1f%%" $layer $length [expr {100 * $length / $total}]]
}

# TIMING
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

estimate_parasitics -global_routing
puts "CELLS [llength [$block getInsts]] instances, macros and taps included"
report_clock_latency -scenes SS -digits 1
puts [slack_summary "SETUP SS" SS max]
puts [slack_summary "HOLD SS" SS min]
report_to groute_setup_ss.rpt {
    report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/narew_acl_func.sdc
puts [slack_summary "HOLD FF" FF min]
report_to groute_hold_ff.rpt {
    report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
}
