source flow/common.tcl
set_thread_count $thread_count
load_stage $build_dir/place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $place_dont_use

# CHAIN MEMBERS
# The synchronizer stages were kept plain in the scan stage, so every scan flop is a
# chain member, and the check below only guards against a changed netlist.
set synchronizers [synchronizer_flops $block $asynchronous_ports]
set members [dict create core_clk {} reg_clk {}]
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} continue
    if {[is_spare $inst]} {
        incr spare_flops
        continue
    }
    if {$inst in $synchronizers} {
        error "synchronizer stage [$inst getName] is a scan flop"
    }
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        error "[$inst getName] has its SI connected already"
    }
    set root [clock_root $inst]
    if {![dict exists $members $root]} {
        error "scan flop [$inst getName] is clocked from $root"
    }
    dict lappend members $root $inst
}

puts "SCAN STITCH $spare_flops spare flip-flops left out of the chains"

# ORDER BY LOCATION
# A chain runs east through the upper half of its band and back west through the lower
# half, in columns that alternate up and down, so that it starts and ends at the west
# edge, where the scan ports are.
set column_width [expr {round(5.0 * $dbu)}]

proc location_order {flops} {
    global column_width
    set placed [lmap inst $flops { list {*}[$inst getLocation] $inst }]
    set ys [lsort -integer [lmap entry $placed { lindex $entry 1 }]]
    set middle [lindex $ys [expr {[llength $ys] / 2}]]
    set east {}
    set west {}
    foreach entry $placed {
        lassign $entry x y inst
        set column [expr {$x / $column_width}]
        set key [expr {$column % 2 ? -$y : $y}]
        if {$y >= $middle} {
            lappend east [list $column $key $inst]
        } else {
            lappend west [list [expr {-$column}] $key $inst]
        }
    }
    set ordered {}
    foreach half [list $east $west] {
        set half [lsort -integer -index 0 [lsort -integer -index 1 $half]]
        lappend ordered {*}[lmap entry $half { lindex $entry 2 }]
    }
    return $ordered
}

# CHAINS
# The core_clk flops are cut into seven bands of equal count from south to north, and
# the scan ports rise along the west edge in chain order.
set core_chains 7
set core_flops [lmap entry [lsort -integer -index 1 [lmap inst [dict get $members core_clk] {
    list $inst [lindex [$inst getLocation] 1] }]] { lindex $entry 0 }]
set chains {}
for {set i 0} {$i < $core_chains} {incr i} {
    set first [expr {$i * [llength $core_flops] / $core_chains}]
    set last [expr {($i + 1) * [llength $core_flops] / $core_chains - 1}]
    lappend chains [location_order [lrange $core_flops $first $last]]
}
lappend chains [location_order [dict get $members reg_clk]]

# STITCH
# SDFH has only QN, so each flop's SI takes its predecessor's inverted output and a
# chain inverts its data once a flop. The scan_out ports were tied low in the RTL, and
# their port buffers are moved from the tie net to the end of the chain.
set input_buffer [$db findMaster $port_buffer]
set core [$block getCoreArea]
set tie_nets {}
set chain_file [open $build_dir/scan_chains.txt w]
set index 0
foreach chain $chains {
    set port [$block findBTerm "scan_in\[$index\]"]
    set buffer [odb::dbInst_create $block $input_buffer scan_in_${index}_buffer]
    set net [odb::dbNet_create $block scan_in_${index}_buffered]
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $net
    $buffer setLocation [$core xMin] [[$port getBBox] yMin]
    $buffer setPlacementStatus PLACED

    foreach inst $chain {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block [$inst getName]_scan_out]
            $output connect $net
        }
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    lassign [net_driver [$port getNet]] kind driver
    if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
        error "scan_out\[$index\] has no port buffer"
    }
    set buffer_input [[$driver getInst] findITerm A]
    lappend tie_nets [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $net

    puts $chain_file "chain $index [clock_root [lindex $chain 0]] [llength $chain]"
    foreach inst $chain {
        puts $chain_file [$inst getName]
    }
    puts "CHAIN $index [clock_root [lindex $chain 0]] [llength $chain] flops,\
        ends on [[lindex $chain end] getName]"
    incr index
}
close $chain_file

# The tie cells that drove only the scan outputs go.
foreach net [lsort -unique $tie_nets] {
    set loaded 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set loaded 1
        }
    }
    if {$loaded} continue
    foreach iterm [$net getITerms] {
        set tie [$iterm getInst]
        if {![string match TIE* [[$tie getMaster] getName]]} {
            error "scan_out tie net [$net getName] is driven by [$tie getName]"
        }
        puts "REMOVED tie cell [$tie getName]"
        odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
}

# CHECKS
set lengths [lmap chain [lrange $chains 0 end-1] { llength $chain }]
if {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
    error "core_clk chains are unbalanced: $lengths"
}
foreach chain $chains {
    set root [clock_root [lindex $chain 0]]
    foreach inst $chain {
        if {[clock_root $inst] ne $root} {
            error "chain of $root holds [$inst getName] of [clock_root $inst]"
        }
    }
    if {[lindex $chain end] in $synchronizers} {
        error "a chain ends on synchronizer stage [[lindex $chain end] getName]"
    }
}

# REPAIR AND LEGALIZE
# The port nets reach the chains' first and last flops across the core. An incremental
# legalization left cells inside their neighbours' padding, so both passes are full.
detailed_placement
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length -slew_margin $repair_margin -cap_margin $repair_margin
detailed_placement
check_placement -verbose

connect_supplies
write_stage stitch
write_verilog $build_dir/stitch.v
