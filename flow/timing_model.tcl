# INPUTS
# Sourced by flow/views.tcl with the corner's libraries, the database, its parasitics and
# the functional constraints without driving cells already loaded.
foreach name {corner role view_dir spef view_sdc block} {
    if {![info exists $name]} {
        error "timing_model.tcl: $name is not set"
    }
}
set slew_path $build_dir/views_port_slews_$corner.txt
set lib_path $view_dir/narew_acl_$corner.lib
set early_path $view_dir/narew_acl_${corner}_early.lib
if {![file isfile $slew_path]} {
    error "missing $slew_path from the functional constraints session"
}
file delete $lib_path $early_path

# TABLE POINTS
# The middle point of every table is the locked port condition (BUFx4 driver, 4 fF load).
set slew_factors {0.5 1.0 2.0}
set loads {1.0 4.0 8.0}                        ;# fF on every output

# The top applies its own uncertainty once, so the model carries none. Reconvergence credit
# is switched off because a port path starts or ends in the top, so no clock path inside the
# block is common to its launch and capture.
set_clock_uncertainty 0 [all_clocks]
sta::set_crpr_enabled 0

# PORTS
set clock_ports {}
set clock_of_port [dict create]
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
        dict set clock_of_port [get_full_name $source] [get_name $clock]
    }
}
set data_inputs {}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name ni $clock_ports} {
        lappend data_inputs $name
    }
}
set outputs {}
foreach port [all_outputs] {
    lappend outputs [get_full_name $port]
}

# Inputs under a latency-free delay bound, such as the asynchronous resets, are checked
# against that bound and not against the clock edge.
set bounded [dict create]
set input [open $view_sdc]
set sdc_text [read $input]
close $input
foreach {-> limit names} [regexp -all -inline {set_max_delay\s+([\d.]+)\s+-ignore_clock_latency\s+-from\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $sdc_text] {
    foreach name $names {
        dict set bounded $name $limit
    }
}

set driver_slews [dict create]
set input [open $slew_path]
while {[gets $input line] >= 0} {
    if {[llength $line] != 5} {
        error "$slew_path: line not understood: $line"
    }
    dict set driver_slews [lindex $line 0] [lrange $line 1 end]
}
close $input
foreach name [concat $clock_ports $data_inputs] {
    if {![dict exists $driver_slews $name]} {
        error "$slew_path has no slew for $name"
    }
}

# Slew of point k at a port, as min rise, max rise, min fall, max fall.
proc point_slews {name k} {
    global driver_slews slew_factors
    set factor [lindex $slew_factors $k]
    set slews {}
    foreach slew [dict get $driver_slews $name] {
        lappend slews [expr {$slew * $factor}]
    }
    return $slews
}

proc set_port_slews {name slews} {
    lassign $slews min_rise max_rise min_fall max_fall
    set port [get_ports $name]
    set_input_transition -rise -min $min_rise $port
    set_input_transition -rise -max $max_rise $port
    set_input_transition -fall -min $min_fall $port
    set_input_transition -fall -max $max_fall $port
}

# Worst path at a port pin for a transition and analysis, as {clock edge arrival required}
# in ps, or {} when no clock reaches it.
proc port_path {name rise_fall min_max} {
    set vertex [lindex [[sta::get_port_pin [get_ports $name]] vertices] 0]
    set path [sta::vertex_worst_arrival_path_rf $vertex $rise_fall $min_max]
    if {$path eq "NULL" || $path eq ""} {
        return {}
    }
    set tag [$path tag]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} $tag -> clock edge]} {
        return {}
    }
    set arrival [sta::time_sta_ui [$path arrival]]
    set required [sta::time_sta_ui [$path required]]
    return [list $clock $edge $arrival $required]
}

# CHARACTERIZATION
# For an input, the required time at the port under an ideal ramp gives the setup value
# (capture edge less required) and the hold value (required). For an output, the arrival
# gives the clock-to-output time. The clock ports get an ideal ramp too, so their own
# driver adds nothing to either.

# The constraints' load on the inputs counts only with a driving cell, and it would enter
# the model's pin capacitance, so it is removed ahead of the first SPEF read below.
set_load 0 [all_inputs]
set table [dict create]
set clock_slews [dict create]
set clock_tree [dict create]
set start [clock seconds]
for {set j 0} {$j < 3} {incr j} {
    set_load [lindex $loads $j] [all_outputs]
    read_spef $spef
    foreach name $data_inputs {
        set_port_slews $name [point_slews $name $j]
    }
    for {set c 0} {$c < 3} {incr c} {
        foreach name $clock_ports {
            set_port_slews $name [point_slews $name $c]
            dict set clock_slews $name $c [point_slews $name $c]
        }
        sta::worst_slack_cmd max
        sta::find_requireds

        foreach name $data_inputs {
            foreach rise_fall {rise fall} {
                foreach {check min_max} {setup max hold min} {
                    set found [port_path $name $rise_fall $min_max]
                    if {![llength $found]} continue
                    lassign $found clock edge arrival required
                    if {abs($required) > 1e9} continue
                    if {$check eq "setup" && [dict exists $bounded $name]} {
                        set value [expr {[dict get $bounded $name] - $required}]
                    } elseif {$check eq "setup"} {
                        set value [expr {[get_property [get_clocks $clock] period] - $required}]
                    } else {
                        set value $required
                    }
                    dict set table $name $check $rise_fall $j $c $value
                    dict set table $name clock $clock
                }
            }
        }

        foreach name $outputs {
            set port [get_ports $name]
            foreach rise_fall {rise fall} {
                foreach min_max {min max} {
                    set found [port_path $name $rise_fall $min_max]
                    if {![llength $found]} continue
                    lassign $found clock edge arrival
                    if {$edge ne "^"} {
                        error "$name is launched by a falling edge of $clock, which the model does not carry"
                    }
                    dict set table $name delay_$min_max $rise_fall $j $c $arrival
                    dict set table $name slew_$min_max $rise_fall $j $c [get_property $port slew_${min_max}_$rise_fall]
                    dict set table $name clock $clock
                }
            }
        }

        # Clock insertion at the locked point, over the register and macro clock pins
        if {$j == 1 && $c == 1} {
            foreach pin [all_registers -clock_pins] {
                if {[string match ICG* [[[$pin instance] cell] name]]} continue
                set clocks [get_property $pin clocks]
                if {[llength $clocks] != 1} continue
                set clock_name [get_name [lindex $clocks 0]]
                set half_period [expr {[get_property [lindex $clocks 0] period] / 2.0}]
                foreach rise_fall {rise fall} {
                    set offset [expr {$rise_fall eq "rise" ? 0.0 : $half_period}]
                    set early [expr {[get_property $pin arrival_min_$rise_fall] - $offset}]
                    set late [expr {[get_property $pin arrival_max_$rise_fall] - $offset}]
                    if {![dict exists $clock_tree $clock_name $rise_fall]} {
                        dict set clock_tree $clock_name $rise_fall [list $early $late 0]
                    }
                    lassign [dict get $clock_tree $clock_name $rise_fall] low high count
                    dict set clock_tree $clock_name $rise_fall [list [expr {min($low, $early)}] [expr {max($high, $late)}] [incr count]]
                }
            }
        }
        puts [format "POINT load %.1f fF, clock slew x%.1f, data slew x%.1f: %d s" \
            [lindex $loads $j] [lindex $slew_factors $c] [lindex $slew_factors $j] [expr {[clock seconds] - $start}]]
    }
}

# LIBERTY
proc values_line {numbers} {
    set text {}
    foreach number $numbers {
        lappend text [format %.4f $number]
    }
    return [join $text ", "]
}

# A 3x3 table group of one dict branch, rows by index_1 point and columns by index_2 point.
proc table_group {indent kind template index_1 index_2 branch swap} {
    set rows {}
    for {set first 0} {$first < 3} {incr first} {
        set row {}
        for {set second 0} {$second < 3} {incr second} {
            if {$swap} {
                lappend row [dict get $branch $second $first]
            } else {
                lappend row [dict get $branch $first $second]
            }
        }
        lappend rows "\"[values_line $row]\""
    }
    set text "$indent$kind\($template\) \{\n"
    append text "$indent  index_1(\"[values_line $index_1]\");\n"
    append text "$indent  index_2(\"[values_line $index_2]\");\n"
    append text "$indent  values([join $rows ", \\\n$indent         "]);\n"
    append text "$indent\}\n"
    return $text
}

# A port's check or arc is written only where every point of its table found a path.
proc complete {branch} {
    for {set first 0} {$first < 3} {incr first} {
        for {set second 0} {$second < 3} {incr second} {
            if {![dict exists $branch $first $second]} {
                return 0
            }
        }
    }
    return 1
}

proc slew_column {slews_by_point position} {
    set column {}
    foreach k {0 1 2} {
        lappend column [lindex [dict get $slews_by_point $k] $position]
    }
    return $column
}

# Whether a port has at least one complete table: a setup check on an input, or both
# clock-to-output arcs on an output.
proc has_arcs {name} {
    global table
    if {![dict exists $table $name clock]} {
        return 0
    }
    set checks [expr {[dict exists $table $name delay_max] ? {delay_max delay_min slew_max slew_min} : {setup}}]
    foreach check $checks {
        foreach rise_fall {rise fall} {
            if {![dict exists $table $name $check $rise_fall] || ![complete [dict get $table $name $check $rise_fall]]} {
                return 0
            }
        }
    }
    return 1
}

# Pin and wire capacitance of the port's net, which the top's driver sees.
proc pin_capacitance {name} {
    global block
    set term [$block findBTerm $name]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return 0.0
    }
    set net [get_nets -quiet [list [[$term getNet] getName]]]
    if {[llength $net] != 1} {
        error "no timing net for port $name"
    }
    return [expr {[sta::Net_capacitance $net [sta::cmd_scene] max] * 1e15}]
}

proc input_pin {name indent} {
    global table clock_slews driver_slews slew_factors
    set text "${indent}pin(\"$name\") \{\n"
    append text "$indent  direction : input;\n"
    append text "$indent  capacitance : [format %.4f [pin_capacitance $name]];\n"
    if {[has_arcs $name]} {
        set clock [dict get $table $name clock]
        set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set data_slews [dict create]
        foreach k {0 1 2} {
            dict set data_slews $k [point_slews $name $k]
        }
        # Setup pairs the late data with the early capture clock, and hold the reverse.
        foreach {check type data_min_max clock_position} {setup setup_rising 1 0 hold hold_rising 0 1} {
            if {![dict exists $table $name $check rise] || ![complete [dict get $table $name $check rise]]
                || ![dict exists $table $name $check fall] || ![complete [dict get $table $name $check fall]]} continue
            append text "$indent  timing() \{\n"
            append text "$indent    related_pin : \"$clock_port\";\n"
            append text "$indent    timing_type : $type;\n"
            foreach rise_fall {rise fall} position [list $data_min_max [expr {$data_min_max + 2}]] {
                append text [table_group "$indent    " ${rise_fall}_constraint constraint_3x3 \
                    [slew_column $data_slews $position] [slew_column [dict get $clock_slews $clock_port] $clock_position] \
                    [dict get $table $name $check $rise_fall] 0]
            }
            append text "$indent  \}\n"
        }
    }
    append text "$indent\}\n"
    return $text
}

proc output_pin {name indent min_max} {
    global table clock_slews loads
    set text "${indent}pin(\"$name\") \{\n"
    append text "$indent  direction : output;\n"
    if {[has_arcs $name]} {
        set clock [dict get $table $name clock]
        set clock_port [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
        set clock_position [expr {$min_max eq "max" ? 1 : 0}]
        append text "$indent  timing() \{\n"
        append text "$indent    related_pin : \"$clock_port\";\n"
        append text "$indent    timing_type : rising_edge;\n"
        append text "$indent    timing_sense : non_unate;\n"
        set clock_index [slew_column [dict get $clock_slews $clock_port] $clock_position]
        foreach rise_fall {rise fall} {
            append text [table_group "$indent    " cell_$rise_fall delay_3x3 $clock_index $loads \
                [dict get $table $name delay_$min_max $rise_fall] 1]
            append text [table_group "$indent    " ${rise_fall}_transition delay_3x3 $clock_index $loads \
                [dict get $table $name slew_$min_max $rise_fall] 1]
        }
        append text "$indent  \}\n"
    }
    append text "$indent\}\n"
    return $text
}

proc clock_pin {name indent} {
    global clock_tree clock_of_port
    set clock [dict get $clock_of_port $name]
    set text "${indent}pin(\"$name\") \{\n"
    append text "$indent  direction : input;\n"
    append text "$indent  clock : true;\n"
    append text "$indent  capacitance : [format %.4f [pin_capacitance $name]];\n"
    foreach {type position} {min_clock_tree_path 0 max_clock_tree_path 1} {
        append text "$indent  timing() \{\n"
        append text "$indent    timing_sense : positive_unate;\n"
        append text "$indent    timing_type : $type;\n"
        foreach rise_fall {rise fall} {
            set value [lindex [dict get $clock_tree $clock $rise_fall] $position]
            append text "$indent    cell_$rise_fall\(scalar\) \{\n$indent      values(\"[format %.4f $value]\");\n$indent    \}\n"
        }
        append text "$indent  \}\n"
    }
    append text "$indent\}\n"
    return $text
}

set kit_lib [lindex [corner_libraries $corner] [lsearch -glob [corner_libraries $corner] *_SEQ_*]]
set input [open $kit_lib]
set kit_text [read $input]
close $input
foreach {field pattern} {voltage {nom_voltage\s*:\s*([\d.]+)} temperature {nom_temperature\s*:\s*([\d.]+)}} {
    if {![regexp $pattern $kit_text -> $field]} {
        error "$kit_lib has no $field"
    }
}

# Buses are grouped as in the netlist, so that a Verilog top connects them whole.
set buses [dict create]
set singles {}
foreach name [concat $clock_ports $data_inputs $outputs] {
    if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
        dict lappend buses $base $bit
    } else {
        lappend singles $name
    }
}

set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]

# The late library holds the longest clock-to-output and the early library the shortest,
# read by the top with read_liberty -max and -min. Both hold the same checks. With both arcs
# in one library, OpenSTA took the late arc for early paths as well.
foreach {path library_name min_max} [list $lib_path narew_acl_$corner max $early_path narew_acl_${corner}_early min] {
    set text "library ($library_name) \{\n"
    append text "  delay_model : table_lookup;\n"
    append text "  time_unit : \"1ps\";\n"
    append text "  voltage_unit : \"1V\";\n"
    append text "  current_unit : \"1mA\";\n"
    append text "  pulling_resistance_unit : \"1kohm\";\n"
    append text "  leakage_power_unit : \"1pW\";\n"
    append text "  capacitive_load_unit (1,ff);\n"
    foreach {attribute value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50 output_threshold_pct_rise 50
        output_threshold_pct_fall 50 slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
        slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90 slew_derate_from_library 1.0 nom_process 1.0} {
        append text "  $attribute : $value;\n"
    }
    append text "  nom_temperature : $temperature;\n"
    append text "  nom_voltage : $voltage;\n"
    append text "  voltage_map (VDD, $voltage);\n"
    append text "  voltage_map (VSS, 0.0);\n"
    append text "  lu_table_template(constraint_3x3) \{\n"
    append text "    variable_1 : constrained_pin_transition;\n"
    append text "    variable_2 : related_pin_transition;\n"
    append text "    index_1(\"10, 20, 40\");\n"
    append text "    index_2(\"10, 20, 40\");\n"
    append text "  \}\n"
    append text "  lu_table_template(delay_3x3) \{\n"
    append text "    variable_1 : input_net_transition;\n"
    append text "    variable_2 : total_output_net_capacitance;\n"
    append text "    index_1(\"10, 20, 40\");\n"
    append text "    index_2(\"[values_line $loads]\");\n"
    append text "  \}\n"
    dict for {base bits} $buses {
        set bits [lsort -integer $bits]
        append text "  type (\"$base\") \{\n    base_type : array;\n    data_type : bit;\n"
        append text "    bit_width : [llength $bits];\n    bit_from : [lindex $bits end];\n    bit_to : [lindex $bits 0];\n  \}\n"
    }
    append text "  cell (\"narew_acl\") \{\n"
    append text "    area : [format %.3f $area];\n"
    append text "    is_macro_cell : true;\n"
    append text "    dont_touch : true;\n"
    append text "    pg_pin(\"VDD\") \{\n      voltage_name : VDD;\n      pg_type : primary_power;\n    \}\n"
    append text "    pg_pin(\"VSS\") \{\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    \}\n"
    foreach name [lsort $singles] {
        if {$name in $clock_ports} {
            append text [clock_pin $name "    "]
        } elseif {$name in $outputs} {
            append text [output_pin $name "    " $min_max]
        } else {
            append text [input_pin $name "    "]
        }
    }
    foreach base [lsort [dict keys $buses]] {
        set direction [expr {"$base\[0\]" in $outputs ? "output" : "input"}]
        append text "    bus(\"$base\") \{\n      bus_type : $base;\n      direction : $direction;\n"
        foreach bit [lsort -integer -decreasing [dict get $buses $base]] {
            set name "$base\[$bit\]"
            if {$direction eq "output"} {
                append text [output_pin $name "      " $min_max]
            } else {
                append text [input_pin $name "      "]
            }
        }
        append text "    \}\n"
    }
    append text "  \}\n\}\n"

    set output [open $path w]
    puts -nonewline $output $text
    close $output
}

# SUMMARY
set arcs 0
set bare {}
foreach name [concat $data_inputs $outputs] {
    if {[has_arcs $name]} {
        incr arcs
    } else {
        lappend bare $name
    }
}
dict for {clock edges} $clock_tree {
    lassign [dict get $edges rise] early late count
    puts [format "MODEL %s %s: %d clock pins, clock tree path %.1f to %.1f ps rising" $corner $clock $count $early $late]
}
puts "MODEL $corner: [llength $data_inputs] inputs and [llength $outputs] outputs, $arcs with arcs, without: [join $bare ,]"
puts "MODEL $corner written to $lib_path and $early_path in [expr {[clock seconds] - $start}] s"
