source flow/common.tcl

set corner $::env(FIGURES_CORNER)
set part $::env(FIGURES_PART)
set build $::env(FIGURES_BUILD)
set out $::env(FIGURES_OUT)
set spef $::env(FIGURES_SPEF)
set database $build/flow/final.odb

proc stop {text} {
    global part corner
    puts "FAIL $part $corner: $text"
    exit 1
}

# Worst slack over the path groups, as {slack start end}, or {} without a path.
proc worst_path {ends} {
    set worst {}
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {![llength $worst] || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    return $worst
}

# Body of the Liberty group whose opening brace follows index start.
proc liberty_group {text start} {
    set open [string first "\{" $text $start]
    set depth 0
    for {set index $open} {$index < [string length $text]} {incr index} {
        set char [string index $text $index]
        if {$char eq "\{"} {
            incr depth
        } elseif {$char eq "\}" && [incr depth -1] == 0} {
            return [string range $text [expr {$open + 1}] [expr {$index - 1}]]
        }
    }
    stop "unbalanced Liberty group at character $start"
}

# Value of a scalar table, or of a load table at the given load by linear interpolation.
proc liberty_table {timing table load} {
    if {![regexp "\\m$table\\((\\w+)\\)\\s*\\{(\[^\}\]*)\\}" $timing -> template body]} {
        return ""
    }
    if {![regexp {values\("([^"]*)"\)} $body -> values]} {
        return ""
    }
    set values [split [string map {" " ""} $values] ,]
    if {$template eq "scalar"} {
        return [expr {[llength $values] == 1 ? [lindex $values 0] : ""}]
    }
    if {![regexp {index_1\("([^"]*)"\)} $body -> loads] || [regexp {index_2} $body]} {
        return ""
    }
    set loads [split [string map {" " ""} $loads] ,]
    if {[llength $loads] != [llength $values]} {
        return ""
    }
    for {set k 1} {$k < [llength $loads]} {incr k} {
        set low [lindex $loads [expr {$k - 1}]]
        set high [lindex $loads $k]
        if {$load >= $low && $load <= $high} {
            set fraction [expr {($load - $low) / ($high - $low)}]
            set below [lindex $values [expr {$k - 1}]]
            return [expr {$below + $fraction * ([lindex $values $k] - $below)}]
        }
    }
    return ""
}

# INPUTS
if {$corner ni {SS FF} || $part ni {block model}} {
    stop "unknown corner or part"
}
if {![file isfile $database]} {
    stop "missing database $database"
}
foreach file [corner_libraries $corner] {
    if {![file isfile $file]} {
        stop "missing $corner library $file"
    }
}
if {$spef ne "" && ![file isfile $spef]} {
    stop "missing parasitics $spef"
}
# The model part reads the run-time copy of the functional constraints that flow/views.tcl
# wrote the models from, which has no set_driving_cell.
set constraints constraints/narew_acl_func.sdc
if {$part eq "model"} {
    set constraints $build/flow/views_func_$corner.sdc
    set view $build/flow/views/narew_acl_$corner.lib
    foreach file [list $constraints $view] {
        if {![file isfile $file]} {
            stop "missing view input $file"
        }
    }
    if {$spef eq ""} {
        stop "the model part reads the block part's parasitics and got none"
    }
}

# LOAD
read_corner_libraries $corner
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::env(SIGNOFF_MODE) func
set ::env(SIGNOFF_CORNER) $corner
set ::env(SIGNOFF_ROLE) [expr {$corner eq "SS" ? "slow" : "fast"}]
set ::clock_tree_built 1
source $platform_dir/setRC.tcl

# PARASITICS
# The timer takes extracted wires only from a SPEF, so a database without one is extracted
# to a file and read back.
if {$spef eq ""} {
    set spef $out/parasitics_$corner.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# The SPEF is read again after the constraints, because the timer keeps the reduced net
# models from before the constraints' loads and drivers.
read_sdc $constraints
read_spef $spef
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# ANNOTATION
# A SPEF of another database leaves routed nets bare, so every bare driver must sit on a
# net without wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    stop "parasitic annotation report not understood"
}
if {$partial > 0} {
    stop "$partial drivers with part of their loads without parasitics in $spef"
}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} continue
    set term [$block findBTerm $name]
    set inst NULL
    if {$term eq "NULL" && [regexp {^(.*)/([^/]+)$} $name -> instance pin_name] && [set inst [$block findInst $instance]] ne "NULL"} {
        set term [$inst findITerm $pin_name]
    }
    if {$term eq "NULL"} {
        stop "parasitic annotation line not understood: $line"
    }
    # A spare's open output has no net and nothing to time.
    if {[$term getNet] eq "NULL" && $inst ne "NULL" && [is_spare $inst]} continue
    if {[$term getNet] eq "NULL" || [[$term getNet] getWire] ne "NULL"} {
        stop "routed net of $name without parasitics in $spef"
    }
}
puts "FIGURES $part $corner: [expr {$corner eq "SS" ? "aged" : "fresh"}], $database, $spef, $constraints, $unannotated drivers bare on nets without wire"

# TIMING MODEL CLOCK PINS
if {$part eq "model"} {
    set input [open $view]
    set liberty [read $input]
    close $input
    if {![regexp "^library \\(narew_acl_$corner\\)" $liberty]} {
        stop "$view is not the $corner view of narew_acl"
    }

    # Clock pins
    foreach clock {core_clk reg_clk} {
        set start [string first "pin(\"$clock\") \{" $liberty]
        if {$start < 0} {
            stop "$view has no pin $clock"
        }
        set pin_group [liberty_group $liberty $start]
        if {![regexp {\n\s*capacitance : ([\d.]+);} $pin_group -> capacitance]} {
            stop "$view: no capacitance on $clock"
        }
        set tree {}
        foreach type {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $type;" $pin_group]
            if {$at < 0} {
                stop "$view: no $type on $clock"
            }
            set timing [liberty_group $pin_group [string last "timing()" $pin_group $at]]
            set rise [liberty_table $timing cell_rise 0]
            if {$rise eq ""} {
                stop "$view: $type of $clock not understood"
            }
            lappend tree $rise
        }
        puts [format "VIEW %s %s: capacitance %.2f fF, clock tree path %.1f to %.1f ps rising" $corner $clock $capacitance {*}$tree]
    }

    puts "figures model $corner: done"
    exit
}

# SCAN CHAINS
# Corner-free, so only the slow session traces them. Each chain is followed from its
# scan_out port back to its scan_in port through buffers only, and must hold the file's
# flops in the file's order.
if {$corner eq "SS"} {
    set chain_file $build/flow/scan_chains_cts.txt
    if {![file isfile $chain_file]} {
        stop "missing chain file $chain_file"
    }
    set input [open $chain_file]
    set chain_clock [dict create]
    set chain_length [dict create]
    set chain_flops [dict create]
    set index ""
    while {[gets $input line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
            dict set chain_clock $index $clock
            dict set chain_length $index $length
            dict set chain_flops $index {}
        } elseif {$index ne "" && [regexp {^\S+$} $line]} {
            dict lappend chain_flops $index $line
        } else {
            close $input
            stop "$chain_file: line not understood: $line"
        }
    }
    close $input
    set scan_outputs [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_out\[*\]}]]
    for {set index 0} {$index < $scan_outputs} {incr index} {
        if {![dict exists $chain_clock $index]} {
            stop "$chain_file has no chain $index"
        }
    }
    if {[dict size $chain_clock] != $scan_outputs} {
        stop "$chain_file holds [dict size $chain_clock] chains for $scan_outputs scan_out ports"
    }

    for {set index 0} {$index < $scan_outputs} {incr index} {
        set clock [dict get $chain_clock $index]
        set length [dict get $chain_length $index]
        set names [dict get $chain_flops $index]
        if {[llength $names] != $length} {
            stop "chain $index: $length flops declared and [llength $names] listed in $chain_file"
        }
        set output_term [$block findBTerm "scan_out\[$index\]"]
        set input_term [$block findBTerm "scan_in\[$index\]"]
        if {$input_term eq "NULL"} {
            stop "chain $index: no port scan_in\[$index\]"
        }
        set net [$output_term getNet]
        set flops {}
        set buffers 0
        while 1 {
            lassign [net_driver $net] kind driver
            if {$kind eq "port"} {
                if {$driver ne "scan_in\[$index\]"} {
                    stop "chain $index: traced back to port $driver"
                }
                break
            }
            if {$kind eq ""} {
                stop "chain $index: a net on the chain has no driver"
            }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDF* $master] && [[$driver getMTerm] getName] eq "QN"} {
                lappend flops [$inst getName]
                set net [[$inst findITerm SI] getNet]
            } elseif {[regexp {^(BUF|HB)} $master]} {
                incr buffers
                set net [[$inst findITerm A] getNet]
            } else {
                stop "chain $index: [$inst getName] ($master) drives [[$driver getMTerm] getName] on the chain, neither a buffer nor a scan flop's QN"
            }
        }
        set flops [lreverse $flops]
        if {$flops ne $names} {
            set position 0
            while {[lindex $flops $position] eq [lindex $names $position]} {
                incr position
            }
            stop "chain $index: flop [expr {$position + 1}] is [lindex $flops $position] in the database and [lindex $names $position] in $chain_file"
        }
        foreach name $flops {
            set root [clock_root [$block findInst $name]]
            if {$root ne $clock} {
                stop "chain $index of $clock holds $name, clocked from $root"
            }
        }
        set in_box [$input_term getBBox]
        set out_box [$output_term getBBox]
        puts [format "CHAIN %d: %s, %d flops, scan_in y %.3f um, scan_out y %.3f um, %s, %d buffers" $index $clock $length \
            [expr {([$in_box yMin] + [$in_box yMax]) / 2.0 / $dbu}] [expr {([$out_box yMin] + [$out_box yMax]) / 2.0 / $dbu}] \
            [expr {$length % 2 ? "inverted" : "true data"}] $buffers]
    }
}

# CLOCK ARRIVAL
# Rising edge at every register and macro clock pin, derated as the constraints set it.
if {[llength [all_registers -fall_clock [all_clocks]]]} {
    stop "[llength [all_registers -fall_clock [all_clocks]]] registers on the falling edge, whose arrival is not measured"
}
set spare_clock_pins 0
foreach pin [all_registers -edge_triggered -clock_pins] {
    # Spare flip-flops have their clock pins tied and stay out of the arrivals.
    if {[string match ${spare_prefix}* [get_full_name $pin]]} {
        incr spare_clock_pins
        continue
    }
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        stop "[get_full_name $pin] is reached by [llength $clocks] clocks"
    }
    set clock [get_full_name [lindex $clocks 0]]
    lappend late($clock) [get_property $pin arrival_max_rise]
    lappend early($clock) [get_property $pin arrival_min_rise]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        incr macro_pins($clock)
    }
}
puts "SPARES $corner: $spare_clock_pins spare flip-flop clock pins (${spare_prefix}*) left out of the clock arrivals"
foreach clock {core_clk reg_clk} {
    if {![info exists late($clock)]} {
        stop "no register clock pin on $clock"
    }
    set count [llength $late($clock)]
    set mean [expr {([tcl::mathop::+ {*}$late($clock)] + [tcl::mathop::+ {*}$early($clock)]) / (2.0 * $count)}]
    puts [format "CLOCK %s %s: %d pins, %d macros, late %.1f to %.1f ps, early %.1f to %.1f ps, mean %.1f ps" $corner $clock $count \
        [expr {[info exists macro_pins($clock)] ? $macro_pins($clock) : 0}] \
        [tcl::mathfunc::min {*}$late($clock)] [tcl::mathfunc::max {*}$late($clock)] \
        [tcl::mathfunc::min {*}$early($clock)] [tcl::mathfunc::max {*}$early($clock)] $mean]
}

# PORT BUDGETS
# The budgets are read back from the constraints as applied, with the mean-arrival
# reference pins resolved.
set applied $out/func_$corner.sdc
write_sdc -no_timestamp $applied
set input [open $applied]
set port_delay [dict create]
while {[gets $input line] >= 0} {
    if {![regexp {^set_(input|output)_delay\s+(\S+)\s+-clock \[get_clocks \{(\S+)\}\](.*)\[get_ports \{([^\}]+)\}\]$} $line -> direction delay clock options ports]} continue
    if {[string match "*-min*" $options]} continue
    foreach port $ports {
        dict set port_delay $port [list $direction $clock $delay]
    }
}
close $input

set port_groups {
    {hdr_valid hdr_meta hdr_len hdr_tag}   from {hdr_valid hdr_meta[*] hdr_len[*] hdr_tag[*]}
    {hdr_ready}                            to   {hdr_ready}
    {vrd_ready}                            from {vrd_ready}
    {vrd_valid vrd_action vrd_label vrd_tag} to {vrd_valid vrd_action[*] vrd_label[*] vrd_tag[*]}
    {reg_req reg_we reg_addr reg_wdata}    from {reg_req reg_we reg_addr[*] reg_wdata[*]}
    {reg_ack reg_rdata reg_irq}            to   {reg_ack reg_rdata[*] reg_irq}
    {scan_en scan_in[6:0]}                 from {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
    {scan_out[6:0]}                        to   {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
    {scan_in[7]}                           from {scan_in[7]}
    {scan_out[7]}                          to   {scan_out[7]}
}

# Every port but the clocks and resets belongs to exactly one group.
set grouped [dict create]
foreach {label direction patterns} $port_groups {
    foreach port [get_ports $patterns] {
        dict incr grouped [get_full_name $port]
    }
}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[$term getSigType] in {POWER GROUND} || $name in {core_clk reg_clk core_rst_n reg_rst_n}} continue
    if {![dict exists $grouped $name] || [dict get $grouped $name] != 1} {
        stop "port $name is not in exactly one port group"
    }
}

foreach {label direction patterns} $port_groups {
    set ports [get_ports $patterns]
    set budgets [lsort -unique [lmap port $ports {
        set name [get_full_name $port]
        expr {[dict exists $port_delay $name] ? [dict get $port_delay $name] : "none"}
    }]]
    if {[llength $budgets] != 1 || $budgets eq "none"} {
        stop "ports $label: budgets [join $budgets {, }] in $applied, not one"
    }
    lassign [lindex $budgets 0] delay_direction clock delay
    set figures {}
    foreach {kind check} {max setup min hold} {
        set worst [worst_path [find_timing_paths -$direction $ports -path_delay $kind -group_path_count 1 -endpoint_path_count 1]]
        if {![llength $worst]} {
            stop "ports $label: no $check path"
        }
        lappend figures [format "%s %+.1f ps from %s to %s" $check {*}$worst]
    }
    puts [format "PORTS %s %s: clock %s, %s delay %.1f ps, %s" $corner $label $clock $delay_direction $delay [join $figures {, }]]
}

# MACRO INPUT PINS
set macro_cells [get_cells -filter "ref_name =~ fakeram*" *]
if {[llength $macro_cells] != [llength [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] in $macro_masters ? $inst : [continue]}}]]} {
    stop "macro instances found by name and by master differ"
}
set macro_inputs [lmap pin [get_pins -of_objects $macro_cells -filter "direction == input"] {expr {[sta::is_clock $pin] ? [continue] : $pin}}]
foreach {kind check} {max setup min hold} {
    set worst [worst_path [find_timing_paths -to $macro_inputs -path_delay $kind -group_path_count 1 -endpoint_path_count 1]]
    if {![llength $worst]} {
        stop "no $check path into the macro input pins"
    }
    lassign $worst slack start finish
    puts [format "MACRO %s %s: %+.1f ps at %s from %s" $corner $check $slack $finish $start]
}

# BOUNDED PATHS
# Crossings and reset inputs carry set_max_delay, which the timer puts in a path group of
# its own. Every crossing path must fall under it.
set worst [worst_path [find_timing_paths -path_group {{path delay}} -path_delay max -group_path_count 1]]
if {![llength $worst]} {
    stop "no bounded path"
}
puts [format "BOUND %s all: %+.1f ps from %s to %s" $corner {*}$worst]
foreach {launch capture} {core_clk reg_clk reg_clk core_clk} {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay max \
        -group_path_count $sta::group_path_count_max -endpoint_path_count 1]
    foreach end $ends {
        if {![$end is_path_delay]} {
            stop "$launch to $capture path to [get_full_name [get_property $end endpoint]] is not bounded"
        }
    }
    set worst [worst_path $ends]
    if {![llength $worst]} {
        stop "no path from $launch to $capture"
    }
    puts [format "BOUND %s %s to %s: %+.1f ps from %s to %s" $corner $launch $capture {*}$worst]
}

puts "figures block $corner: done"
