source flow/common.tcl
set_thread_count $thread_count
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        error "[$inst getName] already carries the spare prefix"
    }
}

# GROUP
# Each entry of spare_rows is one row of a group, left to right. Every input of a row
# goes to that row's first cell, a TIELO.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set gap [expr {2 * $legalize_padding * $site_width}]
set group_rows {}
foreach row $spare_rows {
    set masters [lmap name $row { $db findMaster ${name}_ASAP7_75t_$spare_flavor }]
    if {"NULL" in $masters} {
        error "a cell of the spare row {$row} has no $spare_flavor master"
    }
    if {![string match TIELO* [[lindex $masters 0] getName]]} {
        error "spare row {$row} does not begin with its tie cell"
    }
    set length [expr {([llength $masters] - 1) * $gap}]
    foreach master $masters {
        incr length [$master getWidth]
    }
    lappend group_rows [list $masters $length]
}
set group_height [expr {[llength $group_rows] * $row_height}]

# ROW SEGMENTS
# Rows stop at the macros' halos. The logic is placed globally but not yet legalized, so
# only the taps count as taken, and every group reserves its own sites as it is placed.
# Legalization then moves the logic off the groups.
set segments [dict create]
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set x1 [expr {$x + [$row getSiteCount] * $site_width}]
    dict lappend segments $y [list $x $x1 [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} continue
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

proc run_is_free {y x0 x1} {
    global segments occupied
    if {![dict exists $segments $y]} {
        return 0
    }
    global site_width
    set inside 0
    foreach segment [dict get $segments $y] {
        lassign $segment sx0 sx1
        if {$x0 >= $sx0 && $x1 <= $sx1 && ($x0 - $sx0) % $site_width == 0} {
            set inside 1
        }
    }
    if {!$inside} {
        return 0
    }
    # Every cell keeps its legalization padding, fixed cells too.
    global gap
    if {[dict exists $occupied $y]} {
        foreach span [dict get $occupied $y] {
            lassign $span ox0 ox1
            if {$x0 < $ox1 + $gap && $x1 + $gap > $ox0} {
                return 0
            }
        }
    }
    return 1
}

proc group_fits {x y} {
    global group_rows row_height
    foreach entry $group_rows {
        if {![run_is_free $y $x [expr {$x + [lindex $entry 1]}]]} {
            return 0
        }
        incr y $row_height
    }
    return 1
}

# The free slot nearest to a point, as {x y}, or {} when none lies within spare_search.
proc nearest_slot {x y} {
    global segments site_width row_height group_rows spare_search dbu
    set width [tcl::mathfunc::max {*}[lmap entry $group_rows { lindex $entry 1 }]]
    set reach [expr {round($spare_search * $dbu)}]
    set best {}
    set best_distance [expr {2 * $reach + 1}]
    foreach row_y [lsort -integer [dict keys $segments]] {
        set dy [expr {abs($row_y + [llength $group_rows] * $row_height / 2 - $y)}]
        if {$dy > $reach || $dy >= $best_distance} continue
        set start [lindex [lindex [dict get $segments $row_y] 0] 0]
        set x0 [expr {$start + round(($x - $width / 2 - $start) / double($site_width)) * $site_width}]
        for {set step 0} {$step * $site_width <= $reach} {incr step} {
            if {$dy + $step * $site_width >= $best_distance} break
            foreach candidate [list [expr {$x0 + $step * $site_width}] [expr {$x0 - $step * $site_width}]] {
                if {[group_fits $candidate $row_y]} {
                    set best [list $candidate $row_y]
                    set best_distance [expr {$dy + $step * $site_width}]
                    break
                }
            }
        }
    }
    return $best
}

set group_count 0
set spare_flops {}
proc place_group {x y} {
    global block group_rows row_height gap group_count occupied segments spare_prefix spare_flops dbu
    set name [format "%sg%02d" $spare_prefix $group_count]
    puts [format "GROUP %s at (%.3f, %.3f) um" $name [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    set row_index 0
    foreach entry $group_rows {
        lassign $entry masters length
        set orient [lindex [lindex [dict get $segments $y] 0] 2]
        set tie_net [odb::dbNet_create $block ${name}_tie$row_index]
        set cell_x $x
        set cell_index 0
        foreach master $masters {
            set base [string tolower [lindex [split [$master getName] _] 0]]
            set inst [odb::dbInst_create $block $master ${name}_${row_index}${cell_index}_$base]
            $inst setOrient $orient
            $inst setLocation $cell_x $y
            $inst setPlacementStatus FIRM
            if {$cell_index == 0} {
                [$inst findITerm L] connect $tie_net
            } elseif {[string match TIEHI* [$master getName]]} {
                # A TIEHI has no input, and write_verilog leaves out an instance without a
                # connected pin, so the netlist of the views and of sign-off would lack a
                # cell that the layout holds. Its output gets a net of its own, with no load.
                [$inst findITerm H] connect [odb::dbNet_create $block ${name}_hi$row_index]
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
            }
            if {[is_flop $inst]} {
                lappend spare_flops $inst
            }
            set cell_x [expr {$cell_x + [$master getWidth] + $gap}]
            incr cell_index
        }
        dict lappend occupied $y [list $x [expr {$x + $length}]]
        incr y $row_height
        incr row_index
    }
    incr group_count
}

# LATTICE
# Points lie on lines at most half a pitch apart, with the first and last line on the
# core's edges, at most a pitch apart along a line, and each line is offset by half a step
# against its neighbours. Inside a dense region the lattice uses spare_dense_pitch instead.
proc in_region {x y regions} {
    global dbu
    foreach region $regions {
        lassign [lmap value $region { expr {round($value * $dbu)} }] x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            return 1
        }
    }
    return 0
}

proc lattice {pitch} {
    global block dbu
    set core [$block getCoreArea]
    set width [expr {[$core xMax] - [$core xMin]}]
    set height [expr {[$core yMax] - [$core yMin]}]
    set step [expr {double($width) / ceil($width / ($pitch * double($dbu)))}]
    set lines [expr {int(ceil($height / ($pitch * double($dbu) / 2)))}]
    set points {}
    for {set line 0} {$line <= $lines} {incr line} {
        set y [expr {round([$core yMin] + $line * double($height) / $lines)}]
        for {set x [expr {[$core xMin] + ($line % 2 ? $step / 2 : 0)}]} {$x <= [$core xMax]} {set x [expr {$x + $step}]} {
            lappend points [list [expr {round($x)}] $y]
        }
    }
    return $points
}


set points {}
foreach point [lattice $spare_pitch] {
    if {![in_region {*}$point $spare_dense_regions]} {
        lappend points $point
    }
}
foreach point [lattice $spare_dense_pitch] {
    if {[in_region {*}$point $spare_dense_regions]} {
        lappend points $point
    }
}
set lattice_groups 0
foreach point $points {
    set slot [nearest_slot {*}$point]
    if {[llength $slot]} {
        place_group {*}$slot
        incr lattice_groups
    }
}

# COVERAGE
# Lattice points that fall on a macro move to the nearest rows, which can leave rows
# beside the macros out of reach. Every row site farther than spare_reach from a
# spare flip-flop gets a group of its own.
proc flop_centres {flops} {
    return [lmap inst $flops {
        set box [$inst getBBox]
        list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    }]
}

# Row sites every 2 um with their distance to the nearest spare flip-flop so far.
set samples {}
foreach y [dict keys $segments] {
    set yc [expr {$y + $row_height / 2}]
    foreach segment [dict get $segments $y] {
        lassign $segment x0 x1
        for {set x $x0} {$x <= $x1} {incr x [expr {round(2.0 * $dbu)}]} {
            lappend samples [list $x $yc Inf]
        }
    }
}

proc update_samples {flops} {
    global samples
    set centres [flop_centres $flops]
    set samples [lmap sample $samples {
        lassign $sample x y nearest
        foreach centre $centres {
            set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
            if {$distance < $nearest} {
                set nearest $distance
            }
        }
        list $x $y $nearest
    }]
}

proc farthest_site {} {
    global samples dbu
    set worst [lindex [lsort -real -decreasing -index 2 $samples] 0]
    return [list [expr {[lindex $worst 2] / double($dbu)}] [lrange $worst 0 1]]
}

# A group for an uncovered site goes where it covers the most uncovered sites: on the
# site itself, or most of the reach away from it along a row or a column.
proc best_cover_slot {point} {
    global samples spare_reach dbu
    lassign $point x y
    set reach [expr {round($spare_reach * $dbu)}]
    set shift [expr {round(0.7 * $reach)}]
    set best {}
    set best_count -1
    foreach {dx dy} [list 0 0 $shift 0 -$shift 0 0 $shift 0 -$shift] {
        set slot [nearest_slot [expr {$x + $dx}] [expr {$y + $dy}]]
        if {![llength $slot]} continue
        lassign $slot sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach} continue
        set count 0
        foreach sample $samples {
            lassign $sample px py nearest
            if {$nearest > $reach && abs($px - $sx) + abs($py - $sy) <= $reach} {
                incr count
            }
        }
        if {$count > $best_count} {
            set best $slot
            set best_count $count
        }
    }
    return $best
}

update_samples $spare_flops
set coverage_groups 0
while 1 {
    lassign [farthest_site] distance point
    if {$distance <= $spare_reach} break
    set slot [best_cover_slot $point]
    if {![llength $slot]} {
        error [format "no free slot for a spare group near (%.1f, %.1f) um" \
            [expr {[lindex $point 0] / double($dbu)}] [expr {[lindex $point 1] / double($dbu)}]]
    }
    set before [llength $spare_flops]
    place_group {*}$slot
    update_samples [lrange $spare_flops $before end]
    incr coverage_groups
}

# SUMMARY
set spare_count 0
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] eq $tap_master} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
        incr spare_count
        set spare_area [expr {$spare_area + $area}]
    }
}
odb::dbIntProperty_create $block spare_count $spare_count
odb::dbStringProperty_create $block spare_signature [spare_signature $block]
puts [format "SPARES %d groups (%d on the lattice, %d for coverage), %d cells, %.1f um2, %.2f%% of %.1f um2 of cells, every row site within %.1f um of a spare flip-flop" \
    $group_count $lattice_groups $coverage_groups $spare_count $spare_area [expr {100 * $spare_area / $cell_area}] $cell_area $distance]

connect_supplies
write_stage spares
