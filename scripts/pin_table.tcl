proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc um {value} {
    global dbu
    return [format %.3f [expr {double($value) / $dbu}]]
}

# DATABASE
if {![info exists ::env(PIN_TABLE_ODB)] || $::env(PIN_TABLE_ODB) eq ""} {
    fail "PIN_TABLE_ODB names no database"
}
if {![info exists ::env(PIN_TABLE_OUT)] || $::env(PIN_TABLE_OUT) eq ""} {
    fail "PIN_TABLE_OUT names no output file"
}
set odb_file $::env(PIN_TABLE_ODB)
if {![file isfile $odb_file] || [file size $odb_file] == 0} {
    fail "$odb_file is missing or empty"
}
if {[catch {read_db $odb_file} message]} {
    fail "cannot read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# SIGNAL PINS
# Bits of a bus are grouped under the bus name. Positions are pin centres along the
# edge: x on the north and south edges, y on the west and east edges.
array set groups {}
foreach term [$block getBTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set name [$term getName]
    set bus $name
    set bit ""
    regexp {^(.*)\[(\d+)\]$} $name -> bus bit
    set direction [dict get {INPUT in OUTPUT out INOUT inout} [$term getIoType]]
    set pins [$term getBPins]
    if {![llength $pins]} {
        fail "$name has no pin shape"
    }
    foreach pin $pins {
        if {[$pin getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
            fail "$name is not placed"
        }
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set sides {}
            if {[$box yMin] <= [$die yMin]} { lappend sides south }
            if {[$box yMax] >= [$die yMax]} { lappend sides north }
            if {[$box xMin] <= [$die xMin]} { lappend sides west }
            if {[$box xMax] >= [$die xMax]} { lappend sides east }
            if {[llength $sides] != 1} {
                fail "$name at ([um [$box xMin]], [um [$box yMin]]) touches [llength $sides] die edges"
            }
            set side [lindex $sides 0]
            if {$side in {south north}} {
                set position [expr {([$box xMin] + [$box xMax]) / 2}]
            } else {
                set position [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            lappend groups($bus) [list $bit $direction $side $layer $position]
        }
    }
}
if {![array size groups]} {
    fail "$odb_file has no signal pins"
}

# ONE ROW PER BUS
set rows {}
foreach bus [array names groups] {
    set entries $groups($bus)
    set bits [lsort -unique [lmap entry $entries {lindex $entry 0}]]
    set width [llength $bits]
    if {[lindex $bits 0] ne ""} {
        set indices [lsort -integer $bits]
        if {[lindex $indices 0] != 0 || [lindex $indices end] != $width - 1} {
            fail "$bus has bits [lindex $indices 0] to [lindex $indices end] with $width present"
        }
        set bus "$bus\[[expr {$width - 1}]:0\]"
    }
    set directions [lsort -unique [lmap entry $entries {lindex $entry 1}]]
    set sides [lsort -unique [lmap entry $entries {lindex $entry 2}]]
    set layers [lsort -unique [lmap entry $entries {lindex $entry 3}]]
    set positions [lsort -integer [lmap entry $entries {lindex $entry 4}]]
    set low [lindex $positions 0]
    set high [lindex $positions end]
    set range [um $low]
    if {$high != $low} {
        append range " to [um $high]"
    }
    set order [lsearch {south north west east} [lindex $sides 0]]
    lappend rows [list $order $low "``$bus``" [join $directions ", "] $width [join $sides ", "] [join $layers ", "] $range]
}
set rows [lsort -integer -index 0 [lsort -integer -index 1 $rows]]
set rows [lmap row $rows {lrange $row 2 end}]

# SUPPLY PINS
set supply_rows {}
foreach term [$block getBTerms] {
    if {[$term getSigType] ni {POWER GROUND}} continue
    set layers {}
    set widths {}
    set centres {}
    set ends {}
    set vertical 1
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            set layer [$box getTechLayer]
            lappend layers [$layer getName]
            set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
            if {$vertical} {
                lappend widths [um [$box getDX]]
                lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ends [$box yMin] [$box yMax]
            } else {
                lappend widths [um [$box getDY]]
                lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
                lappend ends [$box xMin] [$box xMax]
            }
        }
    }
    if {![llength $centres]} {
        fail "supply [$term getName] has no pin shape"
    }
    set centres [lsort -integer -unique $centres]
    set ends [lsort -integer $ends]
    set pitches {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        lappend pitches [um [expr {[lindex $centres $i] - [lindex $centres $i-1]}]]
    }
    lappend supply_rows [list [$term getName] [join [lsort -unique $layers] ", "] [llength $centres] \
        [join [lsort -unique $widths] ", "] [join [lsort -unique -real $pitches] ", "] \
        "[expr {$vertical ? "x" : "y"}] [um [lindex $centres 0]] to [um [lindex $centres end]]" \
        "[expr {$vertical ? "y" : "x"}] [um [lindex $ends 0]] to [um [lindex $ends end]]"]
}
set supply_rows [lsort -index 0 $supply_rows]
if {![llength $supply_rows]} {
    fail "$odb_file has no supply pins"
}

# TABLES
proc simple_table {header rows} {
    set widths [lmap cell $header {string length $cell}]
    foreach row $rows {
        set widths [lmap width $widths cell $row {expr {max($width, [string length $cell])}}]
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set lines [list $rule]
    foreach row [list $header {} {*}$rows] {
        if {$row eq {}} {
            lappend lines $rule
            continue
        }
        lappend lines [string trimright [join [lmap width $widths cell $row {format %-*s $width $cell}] "  "]]
    }
    lappend lines $rule
    return [join $lines "\n"]
}

file mkdir [file dirname $::env(PIN_TABLE_OUT)]
set output [open $::env(PIN_TABLE_OUT) w]
puts $output [simple_table {Port Direction Width Side Layer {Position (um)}} $rows]
puts $output ""
puts $output [simple_table {Supply Layer Straps {Width (um)} {Pitch (um)} {Centres (um)} {Extent (um)}} $supply_rows]
close $output
puts "PIN TABLE [llength $rows] ports and [llength $supply_rows] supplies of $odb_file in $::env(PIN_TABLE_OUT)"
