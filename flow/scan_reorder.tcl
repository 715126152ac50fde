proc instance_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
    return [expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}]
}

proc path_length {start points end} {
    set length 0
    set here $start
    foreach point [concat $points [list $end]] {
        set length [expr {$length + [manhattan $here $point]}]
        set here $point
    }
    return $length
}

# Greedy path through {x y item} points, each step to the nearest point left.
proc nearest_path {start points} {
    set path {}
    set here $start
    while {[llength $points]} {
        set best 0
        set best_distance [manhattan $here [lindex $points 0]]
        for {set k 1} {$k < [llength $points]} {incr k} {
            set distance [manhattan $here [lindex $points $k]]
            if {$distance < $best_distance} {
                set best $k
                set best_distance $distance
            }
        }
        set here [lindex $points $best]
        lappend path $here
        set points [lreplace $points $best $best]
    }
    return $path
}

# Shortens an open path of {x y item} points from a fixed start to a fixed end point by
# reversing sections (2-opt) until no reversal helps.
proc shorten_path {start points end} {
    set path [list $start {*}$points $end]
    set last [expr {[llength $path] - 2}]
    set improved 1
    while {$improved} {
        set improved 0
        for {set i 1} {$i < $last} {incr i} {
            set before [lindex $path [expr {$i - 1}]]
            set first [lindex $path $i]
            for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
                set final [lindex $path $j]
                set after [lindex $path [expr {$j + 1}]]
                set gain [expr {[manhattan $before $first] + [manhattan $final $after]
                    - [manhattan $before $final] - [manhattan $first $after]}]
                if {$gain > 0} {
                    set path [lreplace $path $i $j {*}[lreverse [lrange $path $i $j]]]
                    set first [lindex $path $i]
                    set improved 1
                }
            }
        }
    }
    return [lrange $path 1 end-1]
}

# Flop or port buffer at the head of a scan link, found from an SI or port buffer input
# through the buffers that repair put on the link. Returns {head buffers}.
proc scan_link_head {iterm scan_in_buffer} {
    set buffers {}
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list {} $buffers]
        }
        set driver {}
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || $driver eq $scan_in_buffer || [is_flop $driver]} {
            return [list $driver $buffers]
        }
        if {![string match BUF* [[$driver getMaster] getName]]} {
            return [list {} $buffers]
        }
        lappend buffers $driver
        set iterm [$driver findITerm A]
    }
}

proc reorder_scan_chains {block chain_in chain_out} {
    global net_drivers
    set dbu [$block getDbUnitsPerMicron]

    # CHAIN LIST
    set chains {}
    set file [open $chain_in]
    while {[gets $file line] >= 0} {
        if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
            lappend chains [list $index $clock $length {}]
            continue
        }
        set inst [$block findInst $line]
        if {$inst eq "NULL" || ![llength $chains]} {
            close $file
            error "$chain_in: '$line' is no instance of a chain"
        }
        lset chains end 3 [concat [lindex $chains end 3] [list $inst]]
    }
    close $file
    set chained {}
    foreach chain $chains {
        lassign $chain index clock length members
        if {[llength $members] != $length} {
            error "$chain_in: chain $index lists [llength $members] flops, header says $length"
        }
        lappend chained {*}$members
    }
    set scan_flops {}
    set spare_flops 0
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} continue
        if {[is_spare $inst]} {
            incr spare_flops
        } else {
            lappend scan_flops $inst
        }
    }
    puts "SCAN REORDER $spare_flops spare flip-flops left out of the chains"
    if {[lsort $chained] ne [lsort $scan_flops]} {
        error "$chain_in lists [llength $chained] flops, the design has [llength $scan_flops] scan flops"
    }

    set new_chains {}
    set total_before {0 0}
    set total_after {0 0}
    foreach chain $chains {
        lassign $chain index clock length members
        set scan_in_buffer [$block findInst scan_in_${index}_buffer]
        set port [$block findBTerm "scan_out\[$index\]"]
        set port_driver [lindex [lmap iterm [[$port getNet] getITerms] {
            expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        if {$scan_in_buffer eq "NULL" || $port_driver eq ""} {
            error "chain $index has no scan_in or scan_out buffer"
        }
        set scan_in_net [[$scan_in_buffer findITerm Y] getNet]
        set start [instance_centre $scan_in_buffer]
        set end [instance_centre $port_driver]

        # OLD LINKS
        # Every link is traced, so that a list which does not match the database stops here.
        set previous $scan_in_buffer
        set old_links [dict create]
        foreach inst [concat $members [list $port_driver]] {
            set pin [$inst findITerm [expr {$inst eq $port_driver ? "A" : "SI"}]]
            lassign [scan_link_head $pin $scan_in_buffer] head buffers
            if {$head ne $previous} {
                error "chain $index: [$inst getName] is not stitched behind [$previous getName]"
            }
            dict set old_links $inst [list $previous $buffers]
            set previous $inst
        }

        # LEAF GROUPS
        # Groups follow the serpentine of the stitch at their mean position in it, and are
        # then reordered between the two scan ports by their centroids.
        set groups [dict create]
        set position 0
        foreach inst $members {
            dict lappend groups [[$inst findITerm CLK] getNet] [list $position $inst]
            incr position
        }
        set points {}
        dict for {leaf entries} $groups {
            set x 0
            set y 0
            set rank 0
            foreach entry $entries {
                lassign [instance_centre [lindex $entry 1]] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
                set rank [expr {$rank + [lindex $entry 0]}]
            }
            set count [llength $entries]
            lappend points [list [expr {$x / $count}] [expr {$y / $count}] $leaf [expr {double($rank) / $count}]]
        }
        set by_rank [shorten_path $start [lsort -real -index 3 $points] $end]
        set by_distance [shorten_path $start [nearest_path $start $points] $end]
        set points [expr {[path_length $start $by_rank $end] <= [path_length $start $by_distance $end] ? $by_rank : $by_distance}]

        # MEMBERS OF A GROUP
        # From the last flop of the group before, towards the centroid of the next group.
        set order {}
        set here $start
        for {set i 0} {$i < [llength $points]} {incr i} {
            set leaf [lindex $points $i 2]
            set exit [expr {$i + 1 < [llength $points] ? [lrange [lindex $points [expr {$i + 1}]] 0 1] : $end}]
            set flops [lmap item [dict get $groups $leaf] {list {*}[instance_centre [lindex $item 1]] [lindex $item 1]}]
            set path [shorten_path $here [nearest_path $here $flops] $exit]
            lappend order {*}[lmap point $path {lindex $point 2}]
            set here [lindex $path end]
        }

        if {[llength $order] != $length || [lsort $order] ne [lsort $members]} {
            error "chain $index: new order has [llength $order] flops, not the $length listed"
        }

        # FIGURES
        set figures {}
        foreach sequence [list $members $order] {
            set cross 0
            set wire [manhattan $start [instance_centre [lindex $sequence 0]]]
            foreach from [lrange $sequence 0 end-1] to [lrange $sequence 1 end] {
                if {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet]} {
                    incr cross
                }
                set wire [expr {$wire + [manhattan [instance_centre $from] [instance_centre $to]]}]
            }
            set wire [expr {$wire + [manhattan [instance_centre [lindex $sequence end]] $end]}]
            lappend figures $cross [expr {double($wire) / $dbu}]
        }
        lassign $figures cross_before wire_before cross_after wire_after
        puts [format "SCAN REORDER chain %d: %d flops on %d leaves, cross-leaf links %d -> %d, link length %.0f -> %.0f um" \
            $index $length [dict size $groups] $cross_before $cross_after $wire_before $wire_after]
        set total_before [list [expr {[lindex $total_before 0] + $cross_before}] [expr {[lindex $total_before 1] + $wire_before}]]
        set total_after [list [expr {[lindex $total_after 0] + $cross_after}] [expr {[lindex $total_after 1] + $wire_after}]]

        # RESTITCH
        # Only SI pins and the scan_out port buffer move. A link whose head stays keeps its
        # net and its buffers, and a first flop takes the scan_in buffer's net directly.
        set stale_nets {}
        set link_buffers {}
        set previous $scan_in_buffer
        set net $scan_in_net
        foreach inst [concat $order [list $port_driver]] {
            lassign [dict get $old_links $inst] old_head buffers
            if {$old_head ne $previous} {
                set pin [$inst findITerm [expr {$inst eq $port_driver ? "A" : "SI"}]]
                lappend stale_nets [$pin getNet]
                lappend link_buffers {*}$buffers
                $pin disconnect
                $pin connect $net
            }
            if {$inst eq $port_driver} break
            set output [$inst findITerm QN]
            set net [$output getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block [$inst getName]_scan_out]
                $output connect $net
            }
            set previous $inst
        }

        # UNLOADED NETS
        # Buffers of dropped links go once they drive nothing, and so does a QN net that the
        # stitch made for the chain. A QN net that feeds logic keeps its loads.
        set removed_buffers 0
        set removed_nets 0
        set stale_nets [lsort -unique $stale_nets]
        while {[llength $stale_nets]} {
            set stale_nets [lassign $stale_nets net]
            set loads [llength [lmap term [$net getBTerms] {expr {[$term getIoType] eq "OUTPUT" ? $term : [continue]}}]]
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads} continue
            set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
            if {$driver eq ""} {
                error "chain $index: scan net [$net getName] has no driver"
            }
            set inst [$driver getInst]
            if {$inst in $link_buffers} {
                set input [[$inst findITerm A] getNet]
                if {$input ni $stale_nets} {
                    lappend stale_nets $input
                }
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $net
                incr removed_buffers
                incr removed_nets
            } elseif {[is_flop $inst] && [$net getName] eq "[$inst getName]_scan_out"} {
                $driver disconnect
                odb::dbNet_destroy $net
                incr removed_nets
            } else {
                puts "SCAN REORDER chain $index: [$net getName] of [$inst getName] kept without loads"
            }
        }
        if {$removed_buffers || $removed_nets} {
            puts "SCAN REORDER chain $index: $removed_buffers link buffers and $removed_nets nets removed"
        }
        lappend new_chains [list $index $clock $length $order]
    }
    array unset net_drivers

    # CHECKS
    foreach inst $scan_flops {
        if {[[$inst findITerm SI] getNet] eq "NULL"} {
            error "[$inst getName] has its SI open after the reorder"
        }
    }
    foreach chain $new_chains {
        lassign $chain index clock length order
        set scan_in_buffer [$block findInst scan_in_${index}_buffer]
        set port_net [[$block findBTerm "scan_out\[$index\]"] getNet]
        set port_driver [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
        set previous $scan_in_buffer
        foreach inst [concat $order [list $port_driver]] {
            set pin [$inst findITerm [expr {$inst eq $port_driver ? "A" : "SI"}]]
            if {[lindex [scan_link_head $pin $scan_in_buffer] 0] ne $previous} {
                error "chain $index: [$inst getName] is not stitched behind [$previous getName] after the reorder"
            }
            set previous $inst
        }
    }

    set file [open $chain_out w]
    foreach chain $new_chains {
        lassign $chain index clock length order
        puts $file "chain $index $clock $length"
        foreach inst $order {
            puts $file [$inst getName]
        }
    }
    close $file
    puts [format "SCAN REORDER total: cross-leaf links %d -> %d, link length %.0f -> %.0f um" \
        [lindex $total_before 0] [lindex $total_after 0] [lindex $total_before 1] [lindex $total_after 1]]
}
