source flow/common.tcl
set_thread_count $thread_count
load_stage $build_dir/spares.odb
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# The scan enable is left free while the design is repaired, so that its tree and the
# shift paths are repaired too. The reports below hold it again as signoff does.
unset_case_analysis [get_ports $scan_enable_port]

# PORT BUFFERS
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# Every input that drives logic must drive exactly one port buffer. The scan inputs
# drive nothing until the chains are stitched.
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$term getIoType] ne "INPUT"} continue
    if {[get_clocks -quiet [$term getName]] ne ""} continue
    set loads [$net getITerms]
    if {![llength $loads]} continue
    if {[llength $loads] != 1 || ![is_repeater [[lindex $loads 0] getInst]]} {
        error "input [$term getName] has no port buffer"
    }
}

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin

# DETAILED PLACEMENT
# Legalizing moves cells and lengthens some of the repaired nets, so the few that then
# break a limit are repaired again and legalized once more. An incremental pass left
# cells inside their neighbours' padding.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
optimize_mirroring
check_placement -verbose

connect_supplies
write_stage place

# REPORTS
proc report_to {file script} {
    global build_dir
    sta::redirect_file_begin $build_dir/$file
    uplevel 1 $script
    sta::redirect_file_end
    puts "REPORT $build_dir/$file"
}

proc cell_summary {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set count 0
    set slvt 0
    set area 0.0
    set fixed 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock] || [string match TAPCELL* [$master getName]]} {
            set fixed [expr {$fixed + $size}]
            continue
        }
        incr count
        set area [expr {$area + $size}]
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts [format "CELLS %d placed cells (taps and macros excluded), %.1f um2, SLVT %d (%.1f%%)" \
        $count $area $slvt [expr {100.0 * $slvt / $count}]]
    puts [format "UTILIZATION %.1f%% of the core (cells, taps and macros)" [expr {100 * ($area + $fixed) / $core_area}]]
}

set ::env(SIGNOFF_ROLE) slow
read_sdc constraints/narew_acl_func.sdc
estimate_parasitics -placement
cell_summary
set scene [sta::find_scene SS]
set summary "SETUP SS [sta::format_time [sta::worst_slack_scene $scene max] 1] ps worst,\
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene max] 1] ps total"
puts $summary
report_to place_setup_ss.rpt {
    puts "$summary, aged late derates, placement parasitics"
    report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    puts "Register to register"
    report_checks -path_delay max -scenes SS -from [all_registers] -to [all_registers] -group_path_count 5 \
        -sort_by_slack -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
}

# Hold at FF is fresh, so the constraints are read again for that corner's role.
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/narew_acl_func.sdc
set scene [sta::find_scene FF]
set summary "HOLD FF [sta::format_time [sta::worst_slack_scene $scene min] 1] ps worst,\
    [sta::format_time [sta::total_negative_slack_scene_cmd $scene min] 1] ps total"
puts $summary
report_to place_hold_ff.rpt {
    puts "$summary, fresh derates, placement parasitics"
    report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
}
