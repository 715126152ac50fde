source flow/common.tcl
set_thread_count $thread_count
set ::clock_tree_built 1
load_stage $build_dir/groute.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# ANTENNA RULES
# The platform's technology LEF may carry no antenna rules at all. Repair then has
# nothing to act on, so it runs only where a rule exists, and check_antennas still reports.
set antenna_layers {}
foreach layer [$tech getLayers] {
    if {[$layer hasDefaultAntennaRule]} {
        lappend antenna_layers [$layer getName]
    }
}
set diode_masters {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master getType] eq "CORE_ANTENNACELL"} {
            lappend diode_masters [$master getName]
        }
    }
}
puts "ANTENNA RULES [llength $antenna_layers] layers ($antenna_layers), diode cells: $diode_masters"
set antenna_repair [expr {[llength $antenna_layers] > 0}]
if {$antenna_repair && ![llength $diode_masters]} {
    error "antenna rules without a diode cell"
}

# ANTENNA REPAIR ON THE GLOBAL ROUTES
if {$antenna_repair} {
    repair_antennas [lindex $diode_masters 0] -iterations 5 -ratio_margin 10
}

# DETAILED ROUTE
# The router takes its layers from set_routing_layers, as the global router did.
set_routing_layers -signal $signal_layers -clock M6-M7
set route_arguments [list -output_drc $build_dir/route_drc.rpt -drc_report_iter_step 10 -verbose 1]
# ROUTE_END_ITERATION stops the router early, for trials of the later stages only.
if {[info exists ::env(ROUTE_END_ITERATION)]} {
    lappend route_arguments -droute_end_iter $::env(ROUTE_END_ITERATION)
    puts "ROUTE stopped after iteration $::env(ROUTE_END_ITERATION) for a trial"
}
detailed_route {*}$route_arguments

# ANTENNA CHECK AND REPAIR
set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
set round 0
while {$antenna_repair && $antenna_nets > 0 && $round < 3} {
    incr round
    puts "ANTENNA round $round, $antenna_nets nets"
    repair_antennas [lindex $diode_masters 0] -ratio_margin 10
    detailed_route {*}$route_arguments
    set antenna_nets [check_antennas -report_file $build_dir/route_antennas.rpt]
}

connect_supplies
write_stage route

# ROUTED FIGURES
# The router writes its final markers to the report, an empty one when it is clean.
if {![file exists $build_dir/route_drc.rpt]} {
    error "no DRC report from the router"
}
set report [open $build_dir/route_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type:} [read $report]]
close $report

# The router prints the wire length by layer after each iteration.
set unrouted {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
puts "ROUTE DRC $drc_count violations, antenna $antenna_nets nets, [llength $unrouted] unrouted nets"
if {[llength $unrouted]} {
    puts "UNROUTED [lrange $unrouted 0 9]"
}
