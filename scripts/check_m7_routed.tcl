source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# INPUTS
# M7_CHECK_ODB names the routed database. M7_RESERVED_PHASE overrides the phase from
# the settings, to show the check failing on a shifted track set.
if {![info exists ::env(M7_CHECK_ODB)]} {
    fail "M7_CHECK_ODB is not set"
}
set odb $::env(M7_CHECK_ODB)
if {![file isfile $odb]} {
    fail "no database $odb"
}
if {[info exists ::env(M7_RESERVED_PHASE)]} {
    set m7_reserved_phase $::env(M7_RESERVED_PHASE)
}
read_db $odb
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $odb"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESERVED TRACKS
set m7 [$tech findLayer M7]
set vertical [expr {[$m7 getDirection] eq "VERTICAL"}]
set die [$block getDieArea]
set origin [expr {$vertical ? [$die xMin] : [$die yMin]}]
set end [expr {$vertical ? [$die xMax] : [$die yMax]}]
set pitch [expr {round($m7_pitch * $dbu)}]
set first [expr {$origin + round($m7_offset * $dbu)}]
set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
set track_count [expr {($end - $first) / $pitch + 1}]
set reserved_count 0
for {set k 0} {$k < $track_count} {incr k} {
    if {$k % $m7_reserved_period == $m7_reserved_phase} {
        incr reserved_count
    }
}
puts [format "M7 %s, reserved tracks every %d from track %d at %.3f um pitch, %d of %d tracks, keep-out %.3f um each side" \
    [expr {$vertical ? "vertical" : "horizontal"}] $m7_reserved_period $m7_reserved_phase $m7_pitch \
    $reserved_count $track_count [expr {double($keep_out) / $dbu}]]

# A box offends when its extent across the tracks comes closer than the keep-out
# to the centre line of any reserved track.
set offenders {}
set counts [dict create]
proc check_box {kind owner x0 y0 x1 y1} {
    global vertical first pitch keep_out track_count m7_reserved_period m7_reserved_phase offenders counts
    dict incr counts $kind
    set low [expr {$vertical ? $x0 : $y0}]
    set high [expr {$vertical ? $x1 : $y1}]
    set k_low [expr {max(0, int(ceil(double($low - $keep_out - $first) / $pitch)))}]
    set k_high [expr {min($track_count - 1, int(floor(double($high + $keep_out - $first) / $pitch)))}]
    for {set k $k_low} {$k <= $k_high} {incr k} {
        if {$k % $m7_reserved_period != $m7_reserved_phase} continue
        set centre [expr {$first + $k * $pitch}]
        if {$high > $centre - $keep_out && $low < $centre + $keep_out} {
            lappend offenders [list $kind $owner $k $x0 $y0 $x1 $y1]
            return
        }
    }
}

# Via shapes come from the via's own boxes, moved to the via's place.
proc via_layer_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [list [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
    }
    return $boxes
}

# SIGNAL WIRING
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
            set shape [odb::dbWirePathShape_shape_get $path_shape]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                foreach item [via_layer_boxes $via $x $y] {
                    lassign $item layer x0 y0 x1 y1
                    if {$layer eq $m7} {
                        check_box via [$net getName] $x0 $y0 $x1 $y1
                    }
                }
            } elseif {[$shape getTechLayer] eq $m7} {
                check_box wire [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
            }
        }
    }
}

# SPECIAL WIRING
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                lassign [$box getViaXY] x y
                foreach item [via_layer_boxes $via $x $y] {
                    lassign $item layer x0 y0 x1 y1
                    if {$layer eq $m7} {
                        check_box special_via [$net getName] $x0 $y0 $x1 $y1
                    }
                }
            } elseif {[$box getTechLayer] eq $m7} {
                check_box special_wire [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

# OBSTRUCTIONS, PINS AND FILL
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] eq $m7} {
        check_box obstruction block [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
}

foreach term [$block getBTerms] {
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[$box getTechLayer] eq $m7} {
                check_box pin [$term getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
}

foreach fill [$block getFills] {
    set rect [$fill getRect]
    if {[$fill getTechLayer] eq $m7} {
        check_box fill fill [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
    }
}

# Cell and macro shapes on M7, pins and obstructions alike, only for masters that have any.
set m7_masters [dict create]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set found 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $m7} {
                set found 1
            }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $m7} {
                        set found 1
                    }
                }
            }
        }
        if {$found} {
            dict set m7_masters [$master getName] 1
        }
    }
}
# A master box in the block's coordinates, from the instance's orientation and the
# lower-left corner of its placed outline.
proc placed_box {inst box} {
    set master [$inst getMaster]
    set width [$master getWidth]
    set height [$master getHeight]
    set corners {}
    foreach {x y} [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
        switch [$inst getOrient] {
            R0 {set point [list $x $y]}
            MX {set point [list $x [expr {$height - $y}]]}
            MY {set point [list [expr {$width - $x}] $y]}
            R180 {set point [list [expr {$width - $x}] [expr {$height - $y}]]}
            R90 {set point [list [expr {$height - $y}] $x]}
            R270 {set point [list $y [expr {$width - $x}]]}
            MXR90 {set point [list $y $x]}
            MYR90 {set point [list [expr {$height - $y}] [expr {$width - $x}]]}
        }
        lappend corners $point
    }
    lassign $corners first second
    set outline [$inst getBBox]
    set x0 [expr {[$outline xMin] + min([lindex $first 0], [lindex $second 0])}]
    set y0 [expr {[$outline yMin] + min([lindex $first 1], [lindex $second 1])}]
    set x1 [expr {[$outline xMin] + max([lindex $first 0], [lindex $second 0])}]
    set y1 [expr {[$outline yMin] + max([lindex $first 1], [lindex $second 1])}]
    return [list $x0 $y0 $x1 $y1]
}

foreach inst [$block getInsts] {
    if {![dict exists $m7_masters [[$inst getMaster] getName]]} continue
    set boxes [[$inst getMaster] getObstructions]
    foreach mterm [[$inst getMaster] getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {[$box getTechLayer] ne $m7} continue
        check_box cell [$inst getName] {*}[placed_box $inst $box]
    }
}

# RESULT
set summary {}
dict for {kind count} $counts {
    lappend summary "$kind $count"
}
puts "M7 shapes checked: [join $summary {, }]"
puts "M7 offenders [llength $offenders]"
foreach offender [lrange $offenders 0 19] {
    lassign $offender kind owner k x0 y0 x1 y1
    puts [format "OFFENDER %s %s on reserved track %d: (%.3f %.3f) (%.3f %.3f)" $kind $owner $k \
        [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
if {![dict exists $counts wire]} {
    fail "no routed signal wire on M7 in $odb"
}
if {[llength $offenders]} {
    fail "[llength $offenders] M7 shapes on reserved tracks"
}
puts "PASS no M7 shape within [expr {double($keep_out) / $dbu}] um of a reserved track"
