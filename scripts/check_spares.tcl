source flow/common.tcl

set area_share_limit 0.015                     ;# the specification's least spare share of cell area
set reach_limit 25.0                           ;# um, the specification's farthest logic cell from a free spare flop

set failures 0

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

proc judge {passed message} {
    if {$passed} {
        puts "PASS $message"
    } else {
        puts "FAIL $message"
        incr ::failures
    }
}

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

# DATABASE
if {![info exists ::env(CHECK_ODB)] || $::env(CHECK_ODB) eq ""} {
    fail "CHECK_ODB names no database"
}
set odb_file $::env(CHECK_ODB)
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
set count_property [odb::dbIntProperty_find $block spare_count]
set signature_property [odb::dbStringProperty_find $block spare_signature]
if {$count_property eq "NULL" || $signature_property eq "NULL"} {
    fail "$odb_file has no spare_count or spare_signature property from the spare stage"
}

# CELL CLASSES
# Taps (CORE_WELLTAP), fillers and decaps (both CORE_SPACER in the kit's LEF), endcaps,
# antenna cells and macros are left out of the cell area and of the logic cells.
set spares {}
set logic {}
set excluded {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict incr excluded BLOCK
        continue
    }
    if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType] type]} {
        dict incr excluded $type
        continue
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[is_spare $inst]} {
        lappend spares $inst
        set spare_area [expr {$spare_area + $area}]
    } else {
        lappend logic $inst
    }
}
dict for {type count} $excluded {
    puts "excluded $count instances of class $type"
}
if {![llength $spares]} {
    fail "$odb_file holds no cell named $spare_prefix*"
}

# GROUPS
# Cell names are spare_gNN_<row><index>_<cell>, and each group must hold the rows of
# spare_rows exactly.
set expected {}
set row_index 0
foreach row $spare_rows {
    foreach name $row {
        lappend expected "$row_index [string tolower $name]"
    }
    incr row_index
}
set expected [lsort $expected]

set groups [dict create]
set types [dict create]
set unnamed {}
foreach inst $spares {
    set name [$inst getName]
    if {![regexp "^(${spare_prefix}g\\d+)_(\\d)\\d+_(\\w+)\$" $name -> group row base]} {
        lappend unnamed $name
        continue
    }
    dict lappend groups $group $inst
    dict lappend members $group "$row $base"
    dict incr types [[$inst getMaster] getName]
}
set incomplete {}
dict for {group insts} $groups {
    if {[lsort [dict get $members $group]] ne $expected} {
        lappend incomplete $group
    }
}
puts "SPARES [llength $spares] cells in [dict size $groups] groups, [llength $expected] cells a group"
puts [format "  %-24s %6s" cell count]
dict for {type count} [lsort -stride 2 $types] {
    puts [format "  %-24s %6d" $type $count]
}
judge [expr {![llength $unnamed] && ![llength $incomplete]}] \
    [format "spare groups: %d complete, %d incomplete%s, %d spares outside the naming" \
        [expr {[dict size $groups] - [llength $incomplete]}] [llength $incomplete] \
        [expr {[llength $incomplete] ? " ([join [lrange $incomplete 0 4] {, }])" : ""}] [llength $unnamed]]

# CONNECTIONS
# Every input is on a net driven by a spare tie cell, and every output is open but the
# TIELO's own and the TIEHI's, which is alone on a net of its own so that the netlist keeps
# the cell. A flop is free while D, SI, SE and CLK are on its group's tie nets and QN is open.
set loose {}
set unfixed {}
set free_flops [dict create]
foreach inst $spares {
    set name [$inst getName]
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] ne "FIRM"} {
        lappend unfixed "$name [$inst getPlacementStatus]"
    }
    regexp "^(${spare_prefix}g\\d+)_" $name -> group
    set free 1
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        set pin $name/[$mterm getName]
        if {[$mterm getIoType] eq "INPUT"} {
            lassign [net_driver_uncached $net] kind driver
            if {$kind ne "pin" || ![is_spare [$driver getInst]] || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                lappend loose "$pin is not on a spare tie cell"
            }
            if {$net eq "NULL" || ![info exists group] || ![string match ${group}_tie* [$net getName]]} {
                set free 0
            }
        } elseif {$net ne "NULL"} {
            set free 0
            if {[string match TIEHI* [$master getName]]} {
                if {[llength [$net getITerms]] != 1 || [llength [$net getBTerms]]} {
                    lappend loose "$pin drives [$net getName], which has other pins"
                }
            } elseif {![string match TIELO* [$master getName]]} {
                lappend loose "$pin drives [$net getName]"
            }
        }
    }
    if {[is_flop $inst] && $free && [info exists group]} {
        dict lappend free_flops $group $inst
    }
    unset -nocomplain group
}
judge [expr {![llength $unfixed]}] \
    "[expr {[llength $spares] - [llength $unfixed]}] of [llength $spares] spares FIRM[expr {[llength $unfixed] ? ", not [join [lrange $unfixed 0 4] {, }]" : ""}]"
judge [expr {![llength $loose]}] \
    "[llength $loose] spare pins off their tie cells or driving a net[expr {[llength $loose] ? ", such as [join [lrange $loose 0 4] {; }]" : ""}]"

# PROPERTIES
set recorded [$count_property getValue]
judge [expr {$recorded == [llength $spares]}] \
    "[llength $spares] spares, spare_count property $recorded"
set unchanged [expr {[spare_signature $block] eq [$signature_property getValue]}]
judge $unchanged "spare names, cells, places and status [expr {$unchanged ? "match" : "differ from"}] the spare_signature property"

# AREA
set share [expr {$cell_area > 0 ? $spare_area / $cell_area : 0}]
judge [expr {$share >= $area_share_limit}] \
    [format "spare area %.1f um2, %.2f%% of %.1f um2 of standard cells (spares included), at least %.1f%%" \
        $spare_area [expr {100 * $share}] $cell_area [expr {100 * $area_share_limit}]]

# REACH
# Manhattan distance from the centre of every logic cell to the centre of the nearest free
# spare flop.
proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set targets {}
dict for {group insts} $free_flops {
    foreach inst $insts {
        lappend targets [list {*}[centre $inst] $group]
    }
}
set unplaced 0
set worst -1
set worst_cell ""
set worst_group ""
foreach inst $logic {
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    lassign [centre $inst] x y
    set nearest Inf
    foreach target $targets {
        lassign $target tx ty group
        set distance [expr {abs($tx - $x) + abs($ty - $y)}]
        if {$distance < $nearest} {
            set nearest $distance
            set nearest_group $group
        }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
        set worst_group $nearest_group
    }
}
if {$unplaced || ![llength $logic] || ![llength $targets]} {
    judge 0 "reach not measured: $unplaced of [llength $logic] logic cells unplaced, [llength $targets] free spare flops"
} else {
    set worst_um [um $worst]
    judge [expr {$worst_um <= $reach_limit}] \
        [format "farthest logic cell %s, %.1f um from a free spare flop (%s), at most %.1f um, %d free flops" \
            $worst_cell $worst_um $worst_group $reach_limit [llength $targets]]
}

# REGIONS
# A three by three grid over the core. The north row holds the rule SRAMs, and the south
# row the counter banks and the header and verdict pins.
set core [$block getCoreArea]
set column_width [expr {[$core dx] / 3.0}]
set row_depth [expr {[$core dy] / 3.0}]
set region_names {
    {south-west south south-east}
    {west centre east}
    {north-west north north-east}
}
proc region_of {x y} {
    global core column_width row_depth region_names
    set column [expr {min(2, int(($x - [$core xMin]) / $column_width))}]
    set row [expr {min(2, int(($y - [$core yMin]) / $row_depth))}]
    return [lindex $region_names $row $column]
}

set region_groups [dict create]
set region_free [dict create]
set region_logic [dict create]
puts "SPARES groups, lower left corner"
puts [format "  %-10s %14s %6s %-10s %10s" group "at x, y (um)" cells region "free flops"]
dict for {group insts} $groups {
    set box [[lindex $insts 0] getBBox]
    set x0 [$box xMin]
    set y0 [$box yMin]
    set x1 [$box xMax]
    set y1 [$box yMax]
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    set region [region_of [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
    set free [expr {[dict exists $free_flops $group] ? [llength [dict get $free_flops $group]] : 0}]
    dict incr region_groups $region
    dict incr region_free $region $free
    puts [format "  %-10s %6.1f, %6.1f %6d %-10s %10d" $group [um $x0] [um $y0] [llength $insts] $region $free]
}
foreach inst $logic {
    if {[$inst isPlaced]} {
        dict incr region_logic [region_of {*}[centre $inst]]
    }
}
puts "SPARES groups by region, core split in thirds of [format %.1f [um [$core dx]]] x [format %.1f [um [$core dy]]] um"
puts [format "  %-10s %19s %6s %10s %11s" region "from x, y (um)" groups "free flops" "logic cells"]
foreach row [lreverse $region_names] row_index {2 1 0} {
    foreach region $row column {0 1 2} {
        puts [format "  %-10s %8.1f, %8.1f %6d %10d %11d" $region \
            [um [expr {[$core xMin] + $column * $column_width}]] [um [expr {[$core yMin] + $row_index * $row_depth}]] \
            [expr {[dict exists $region_groups $region] ? [dict get $region_groups $region] : 0}] \
            [expr {[dict exists $region_free $region] ? [dict get $region_free $region] : 0}] \
            [expr {[dict exists $region_logic $region] ? [dict get $region_logic $region] : 0}]]
    }
}

# RESULT
if {$failures} {
    puts "spare check: $failures failed"
    exit 1
}
puts "spare check: passed"
