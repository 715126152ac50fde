#!/usr/bin/env tclsh
# Usage: tests/cases/make_test_top.tcl NETLIST > tests/cases/narew_acl_test_top.v

if {$argc != 1} {
    puts stderr "usage: make_test_top.tcl NETLIST"
    exit 1
}
set input [open [lindex $argv 0]]
set netlist [read $input]
close $input
if {![regexp {module narew_acl \(.*?\);(.*?)\n\s*wire } $netlist -> header]} {
    puts stderr "no narew_acl module header in [lindex $argv 0]"
    exit 1
}

# PORTS
set ports {}
foreach line [split $header "\n"] {
    if {[regexp {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;} $line -> direction high low name]} {
        lappend ports [list $name $direction [expr {$high eq "" ? 0 : $high + 1}]]
    }
}
if {[llength $ports] < 20} {
    puts stderr "only [llength $ports] ports read from [lindex $argv 0]"
    exit 1
}

# The register port and scan chain 7 belong to reg_clk, every other port to core_clk.
proc port_clock {name bit} {
    if {[string match reg_* $name] || ($name in {scan_in scan_out} && $bit == 7)} {
        return reg_clk
    }
    return core_clk
}

proc bit_name {name width bit} {
    return [expr {$width ? "${name}_$bit" : $name}]
}

proc bit_net {name width bit} {
    return [expr {$width ? "$name\[$bit\]" : $name}]
}

set flop DFFHQNx1_ASAP7_75t_R
set buffer BUFx4_ASAP7_75t_R
set top_ports {core_clk reg_clk scan_en stimulus}
set lines {}
lappend lines "// Written by tests/cases/make_test_top.tcl from the port list of the narew_acl netlist."
lappend lines "module narew_acl_test_top ([join $top_ports {, }]);"
foreach name $top_ports {
    lappend lines "  input $name;"
}
lappend lines ""
foreach port $ports {
    lassign $port name direction width
    if {$name in $top_ports} continue
    set range [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]
    lappend lines "  wire $range$name;"
    if {$direction eq "input"} {
        lappend lines "  wire $range${name}_q;"
    }
}
lappend lines "  wire block_core_clk;"
lappend lines "  wire block_reg_clk;"
lappend lines ""
lappend lines "  $buffer core_clk_driver (.A(core_clk), .Y(block_core_clk));"
lappend lines "  $buffer reg_clk_driver (.A(reg_clk), .Y(block_reg_clk));"
foreach port $ports {
    lassign $port name direction width
    if {$name in $top_ports} continue
    for {set bit 0} {$bit < max($width, 1)} {incr bit} {
        set label [bit_name $name $width $bit]
        set net [bit_net $name $width $bit]
        set clock [port_clock $name $bit]
        if {$direction eq "input"} {
            set held [bit_net ${name}_q $width $bit]
            lappend lines "  $flop launch_$label (.CLK($clock), .D(stimulus), .QN($held));"
            lappend lines "  $buffer driver_$label (.A($held), .Y($net));"
        } else {
            lappend lines "  $flop capture_$label (.CLK($clock), .D($net), .QN());"
        }
    }
}
lappend lines ""
set connections {}
foreach port $ports {
    set name [lindex $port 0]
    if {$name in {core_clk reg_clk}} {
        set net block_$name
    } else {
        set net $name
    }
    lappend connections ".$name\($net\)"
}
lappend lines "  narew_acl u_block ("
lappend lines "    [join $connections ",\n    "]"
lappend lines "  );"
lappend lines "endmodule"
puts [join $lines "\n"]
