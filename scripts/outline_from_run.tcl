# Outline at 50% starting utilization from the cells of a built clock tree stage:
# synthesized cells with their scan flops, and the clock tree's buffers, over the macros.
# Hold, port and repair buffers and taps are left out.
source flow/common.tcl

set database [expr {[info exists ::env(OUTLINE_ODB)] ? $::env(OUTLINE_ODB) : "$build_dir/cts.odb"}]
if {![file isfile $database]} {
    puts "FAIL missing database $database"
    exit 1
}
read_physical_libraries
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set repair_pattern {^(hold|rebuffer|split|wire|place|load_slew|clone|gate_clone|input|output|max_cap|max_length|fanout)[0-9]}
set kinds [dict create synthesized 0.0 scan_flops 0.0 clock_tree 0.0 left_out 0.0 macros 0.0]
set counts [dict create synthesized 0 scan_flops 0 clock_tree 0 left_out 0 macros 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set name [$inst getName]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] eq "CORE_WELLTAP" || [regexp $repair_pattern $name]} {
        set kind left_out
    } elseif {[string match clkbuf* $name] || [string match clkload* $name]} {
        set kind clock_tree
    } elseif {[string match SDF* [$master getName]]} {
        set kind scan_flops
    } else {
        set kind synthesized
    }
    dict incr counts $kind
    dict set kinds $kind [expr {[dict get $kinds $kind] + $area}]
}
dict for {kind area} $kinds {
    puts [format "AREA %-12s %6d instances %10.1f um2" $kind [dict get $counts $kind] $area]
}
if {[dict get $counts clock_tree] == 0 || [dict get $counts scan_flops] == 0} {
    puts "FAIL $database has no clock tree or no scan flops"
    exit 1
}

set cell_area [expr {[dict get $kinds synthesized] + [dict get $kinds scan_flops] + [dict get $kinds clock_tree]}]
set macro_area [dict get $kinds macros]
set core_area [expr {($cell_area + $macro_area) / $target_utilization}]
set height_step 2.16
set site_width 0.054
set exact_height [expr {(2 * $die_margin * (1 - $aspect_ratio) + sqrt(pow(2 * $die_margin * ($aspect_ratio - 1), 2) + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_height [expr {round($exact_height / $height_step) * $height_step}]
set core_width [expr {round(($aspect_ratio * ($core_height + 2 * $die_margin) - 2 * $die_margin) / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um, die area %.1f um2, utilization %.2f%%" \
    $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
