source [file dirname [file dirname [file normalize [info script]]]]/flow/common.tcl

proc stop {message} {
    puts "FAIL $message"
    exit 1
}

# INPUTS
foreach name {CHECK_CORNER CHECK_VIEW CHECK_VIEW_DIR CHECK_LIB CHECK_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        stop "$name is not set"
    }
}
set corner $::env(CHECK_CORNER)
set view $::env(CHECK_VIEW)
set view_dir $::env(CHECK_VIEW_DIR)
if {$corner ni {SS FF} || $view ni {model netlist}} {
    stop "CHECK_CORNER must be SS or FF and CHECK_VIEW model or netlist"
}
set case_dir [file dirname [file dirname [file normalize [info script]]]]/tests/cases
set inputs [list $case_dir/narew_acl_test_top.v $case_dir/narew_acl_test_top.sdc {*}[corner_libraries $corner]]
# The 1.1 models were one library a corner, so CHECK_EARLY_LIB may name none.
set early_lib [expr {[info exists ::env(CHECK_EARLY_LIB)] ? $::env(CHECK_EARLY_LIB) : ""}]
if {$view eq "model"} {
    lappend inputs $::env(CHECK_LIB)
    if {$early_lib ne ""} {
        lappend inputs $early_lib
    }
} else {
    lappend inputs $view_dir/narew_acl.v $view_dir/narew_acl_$corner.spef
}
foreach file $inputs {
    if {![file isfile $file] || [file size $file] == 0} {
        stop "missing input $file"
    }
}

# LOAD
foreach file [corner_libraries $corner] {
    read_liberty $file
}
if {$view eq "model" && $early_lib ne ""} {
    read_liberty -max $::env(CHECK_LIB)
    read_liberty -min $early_lib
} elseif {$view eq "model"} {
    read_liberty $::env(CHECK_LIB)
} else {
    read_verilog $view_dir/narew_acl.v
}
read_verilog $case_dir/narew_acl_test_top.v
if {![link_design narew_acl_test_top]} {
    stop "the test top does not link with the $view of narew_acl"
}
set ::env(TEST_TOP_VIEW) $view
set ::env(TEST_TOP_ROLE) [dict get {SS slow FF fast} $corner]
read_sdc $case_dir/narew_acl_test_top.sdc

# PARASITICS
# The block's SPEF annotates its inner nets under u_block. Each port net is driven or loaded
# from the top, so the timer keys it by the top's net and leaves it bare. A run-time copy
# of the port nets is therefore written in the top's names (the port node becomes the top
# cell's pin) and read at the top, with coupling to other nets taken to ground.
if {$view eq "netlist"} {
    set spef $view_dir/narew_acl_$corner.spef
    read_spef -path u_block $spef
    set top_pins {core_clk core_clk_driver:Y reg_clk reg_clk_driver:Y scan_en scan_en}
    set top_nets {core_clk block_core_clk reg_clk block_reg_clk}
    set input [open $spef]
    set header {}
    set section header
    set names [dict create]
    set port_nets {}
    set current {}
    while {[gets $input line] >= 0} {
        if {$section eq "header"} {
            if {$line eq "*NAME_MAP"} {
                set section map
            } elseif {[string match {\*DESIGN *} $line]} {
                lappend header "*DESIGN \"narew_acl_test_top\""
            } else {
                lappend header $line
            }
        } elseif {$section eq "map"} {
            if {[regexp {^(\*\d+) (\S+)$} $line -> id name]} {
                dict set names $id $name
            } elseif {[string match {\*D_NET *} $line] || [string match {\*PORTS*} $line]} {
                set section nets
            }
        }
        if {$section eq "nets"} {
            if {[string match {\*D_NET *} $line]} {
                set current [list $line]
            } elseif {[llength $current]} {
                lappend current $line
                if {$line eq "*END"} {
                    if {[lsearch -glob $current {\*P *}] >= 0} {
                        lappend port_nets $current
                    }
                    set current {}
                }
            }
        }
    }
    close $input
    if {![dict size $names] || ![llength $port_nets]} {
        stop "$spef: no name map or no port nets found"
    }

    set lines [list {*}$header "*PORTS" "scan_en I" ""]
    set converted 0
    foreach net $port_nets {
        regexp {^\*D_NET (\S+) (\S+)$} [lindex $net 0] -> net_id total
        set port [lindex [lsearch -inline -glob -index 0 [lmap line $net {split $line}] {\*P}] 1]
        regsub {\[(\d+)\]$} $port {_\1} label
        set direction [lindex [lsearch -inline -glob $net {\*P *}] 2]
        if {[dict exists $top_pins $port]} {
            set top_pin [dict get $top_pins $port]
        } elseif {$direction eq "I"} {
            set top_pin driver_$label:Y
        } else {
            set top_pin capture_$label:D
        }
        set top_net [expr {[dict exists $top_nets $port] ? [dict get $top_nets $port] : $port}]
        set own [dict create $port $top_pin]
        set mapped {}
        foreach line [lrange $net 1 end] {
            set fields [split [string trim $line]]
            if {[lindex $fields 0] eq "*P"} {
                if {$port eq "scan_en"} {
                    lappend mapped $line
                } else {
                    lappend mapped "*I $top_pin [expr {$direction eq "I" ? "O" : "I"}]"
                }
                continue
            }
            if {[lindex $fields 0] eq "*I"} {
                regexp {^(\*\d+):(\S+)$} [lindex $fields 1] -> id pin
                dict set own [lindex $fields 1] "u_block/[dict get $names $id]:$pin"
                lappend mapped [join [lreplace $fields 1 1 [dict get $own [lindex $fields 1]]]]
                continue
            }
            if {[regexp {^\d+$} [lindex $fields 0]] && [llength $fields] >= 3} {
                set nodes {}
                foreach node [lrange $fields 1 end-1] {
                    if {[dict exists $own $node]} {
                        lappend nodes [dict get $own $node]
                    } elseif {[regexp "^[string map {* \\*} $net_id]:(\\d+)\$" $node -> index]} {
                        lappend nodes $top_net:$index
                    }
                }
                if {![llength $nodes]} {
                    stop "$spef: no node of $port in '$line'"
                }
                # A resistor joins two nodes of the net, a capacitance to another net keeps one.
                if {[llength $fields] == 4 && [llength $nodes] == 2 && $group eq "res"} {
                    lappend mapped "[lindex $fields 0] [join $nodes] [lindex $fields end]"
                } else {
                    lappend mapped "[lindex $fields 0] [lindex $nodes 0] [lindex $fields end]"
                }
                continue
            }
            if {$line eq "*RES"} {
                set group res
            } elseif {$line eq "*CAP"} {
                set group cap
            }
            lappend mapped $line
        }
        lappend lines "*D_NET $top_net $total" {*}$mapped ""
        incr converted
    }
    set port_spef $::env(CHECK_OUT)/ports_$corner.spef
    set output [open $port_spef w]
    puts $output [join $lines "\n"]
    close $output
    read_spef $port_spef
    puts "PARASITICS $converted port nets of $spef written to $port_spef"
}

# SLACKS
# Reconvergence credit is off, because a top register and the block share only the top's
# clock port, which has no delay. With it on, the pin slack of a launch register read
# 33.7 ps more than report_checks gave for its worst path through the port.
sta::set_crpr_enabled 0

# Each port bit has its own register at the top, so the slack of that register's output
# (inputs) or data pin (outputs) is the slack of the paths through the port.
set instances [get_cells -quiet {launch_* capture_*}]
if {[llength $instances] == 0} {
    stop "no launch or capture registers in the test top"
}
report_checks -path_delay min_max -group_path_count 1 > /dev/null
set count 0
foreach instance $instances {
    set name [get_full_name $instance]
    if {![regexp {^(launch|capture)_(.+)$} $name -> role label]} continue
    set pin [get_pins $name/[expr {$role eq "launch" ? "QN" : "D"}]]
    set slacks {}
    foreach min_max {max min} {
        set slack [get_property $pin slack_$min_max]
        if {$slack eq "" || abs($slack) > 1e6} {
            lappend slacks none
        } else {
            lappend slacks [format %.2f $slack]
        }
    }
    puts "SLACK $label [expr {$role eq "launch" ? "input" : "output"}] [join $slacks]"
    incr count
}

# Every port of the block but the clocks and scan_en, which come straight from the top's
# own ports, must have its register.
set block_pins 0
foreach pin [get_pins u_block/*] {
    set port [lindex [split [get_full_name $pin] /] end]
    if {$port in {core_clk reg_clk scan_en}} continue
    incr block_pins
    regsub {\[(\d+)\]$} $port {_\1} label
    if {[llength [get_cells -quiet [list launch_$label capture_$label]]] != 1} {
        stop "port $port of the block has no register in the test top"
    }
}
if {$block_pins != $count} {
    stop "$count registers for $block_pins ports of the block"
}
puts "check $view $corner: $count ports timed"
