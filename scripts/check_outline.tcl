source [file dirname [info script]]/../flow/settings.tcl

set aspect_ratio 1.5                           ;# die width over height
set start_target 0.50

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

# OUTLINE
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]
if {$die_width <= 0 || $die_height <= 0 || $core_width <= 0 || $core_height <= 0} {
    fail "$odb_file has no die or core area"
}
set rows [$block getRows]
if {![llength $rows]} {
    fail "$odb_file has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
puts [format "die %.3f x %.3f um, core %.3f x %.3f um, site %.3f x %.3f um" \
    $die_width $die_height $core_width $core_height $site_width $row_height]

# ASPECT RATIO
# The outline is built from whole sites across and whole rows up, so the width can miss
# 1.5 times the height by one site plus 1.5 rows.
set ratio [expr {$die_width / $die_height}]
set ratio_tolerance [expr {($site_width + $aspect_ratio * $row_height) / $die_height}]
judge [expr {abs($ratio - $aspect_ratio) <= $ratio_tolerance}] \
    [format "die aspect ratio %.4f, %.4f within %.4f" $ratio $aspect_ratio $ratio_tolerance]

# STARTING UTILIZATION
# The floorplan moves the core height in steps of eight rows (2.16 um), which also hold whole
# M4 tracks for the north macros' pins, and the width with it at 1.5:1 to the nearest site.
# One step changes the core area by core_width * step + core_height * (1.5 * step + site),
# and the start must lie within half a step of the target. The figure for a single row is
# printed beside it.
set height_step 2.16
set property [odb::dbDoubleProperty_find $block start_utilization]
if {$property eq "NULL"} {
    fail "$odb_file has no start_utilization property from the floorplan stage"
}
set start [$property getValue]
if {![string is double -strict $start] || $start <= 0 || $start > 1} {
    fail "start_utilization '$start' is not a fraction"
}
set core_area [expr {$core_width * $core_height}]
set step_tolerance [expr {$start_target * ($core_width * $height_step + $core_height * ($aspect_ratio * $height_step + $site_width)) / $core_area / 2}]
set row_tolerance [expr {$start_target * ($core_width * $row_height + $core_height * ($aspect_ratio * $row_height + $site_width)) / $core_area / 2}]
judge [expr {abs($start - $start_target) <= $step_tolerance}] \
    [format "starting utilization %.2f%%, %.2f%% within %.2f%% (half a height step; %.2f%% for one row)" \
        [expr {100 * $start}] [expr {100 * $start_target}] [expr {100 * $step_tolerance}] [expr {100 * $row_tolerance}]]

# PRESENT UTILIZATION
# Standard cells, spares, taps and macros over the core. Fillers and decaps are left out.
set used 0.0
set spare_area 0.0
set spares 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER"} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set used [expr {$used + $area}]
    if {[string match ${spare_prefix}* [$inst getName]]} {
        set spare_area [expr {$spare_area + $area}]
        incr spares
    }
}
puts [format "utilization now %.2f%% (%.1f um2 of cells, taps and macros in %.1f um2 of core)" \
    [expr {100 * $used / $core_area}] $used $core_area]
puts [format "utilization of spares %.2f%% (%.1f um2 in %d cells named %s*, included above)" \
    [expr {100 * $spare_area / $core_area}] $spare_area $spares $spare_prefix]

# DIE AREA
# The expected area is compared to 0.01 um2, since the outline lies on the 1 nm grid.
set die_area [expr {$die_width * $die_height}]
if {[info exists ::env(DIE_AREA_UM2)] && $::env(DIE_AREA_UM2) ne ""} {
    set expected $::env(DIE_AREA_UM2)
    if {![string is double -strict $expected] || $expected <= 0} {
        fail "DIE_AREA_UM2 '$expected' is not an area"
    }
    judge [expr {abs($die_area - $expected) <= 0.01}] [format "die area %.4f um2, expected %.4f um2" $die_area $expected]
} else {
    puts [format "die area %.4f um2, no expected area given (DIE_AREA_UM2)" $die_area]
}

# RESULT
if {$failures} {
    puts "outline check: $failures failed"
    exit 1
}
puts "outline check: passed"
