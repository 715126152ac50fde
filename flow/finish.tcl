source flow/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/eco.odb
set block [ord::get_db_block]

# FILLER CELLS
# Plain fillers of every flavour, since the placer matches each gap's threshold implant,
# and no decap. The platform's decap cells carry M1 obstructions that can meet the
# router's M1 wires, and decap does nothing for static drop.
set filler_masters {}
foreach vt $vt_flavors {
    lappend filler_masters FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
# The placement padding served routing only. Cells that the ECO stage legalized beside
# locked ones keep one site, not the two that padding on both would ask for.
set_placement_padding -global -left 0 -right 0
filler_placement $filler_masters
check_placement -verbose
connect_supplies

# FINAL VIEWS
# The database and DEF are written before extraction, which drops the router's patches.
write_stage final
write_def $build_dir/final.def

set physical_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL}} {
        lappend physical_masters [$master getName]
    }
}
set physical_masters [lsort -unique $physical_masters]
puts "PHYSICAL CELLS $physical_masters"
write_verilog -remove_cells $physical_masters $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_physical.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef

# TIMING
# Both corners share this session, each with the extracted parasitics, and the
# constraints are read again with the fast role before the FF figures. The constraints
# create no generated clock, whose latency would otherwise mix the two corners.
foreach corner {SS FF} {
    read_spef -corner $corner $build_dir/final.spef
}
puts "TIMING both corners in one session, SPEF read for each, func constraints"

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

puts "CELLS [llength [$block getInsts]] instances, fill, macros and taps included"
puts [slack_summary "SETUP SS" SS max]
puts [slack_summary "HOLD SS" SS min]
report_to final_setup_ss.rpt {
    report_checks -path_delay max -scenes SS -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
set ::env(SIGNOFF_ROLE) fast
read_sdc constraints/narew_acl_func.sdc
puts [slack_summary "SETUP FF" FF max]
puts [slack_summary "HOLD FF" FF min]
report_to final_hold_ff.rpt {
    report_checks -path_delay min -scenes FF -group_path_count 10 -sort_by_slack -fields {slew capacitance fanout} -digits 1
}
