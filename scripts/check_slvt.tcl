source [file dirname [info script]]/../flow/settings.tcl

set slvt_limit 0.28                            ;# the specification's share of SLVT cells

proc fail {message} {
    puts "FAIL $message"
    exit 1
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

# CELLS
# Taps (CORE WELLTAP), fillers and decaps (both CORE SPACER in the kit's LEF), endcaps and
# antenna cells are physical only and left out, and so are the macros. Tie cells and
# spares count, and the spares are also counted apart by their prefix.
set total 0
set slvt 0
set spares 0
set spare_slvt 0
set excluded {}
set unknown {}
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
    if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    incr total
    set spare [string match ${spare_prefix}* [$inst getName]]
    incr spares $spare
    if {$flavour eq "SL"} {
        incr slvt
        incr spare_slvt $spare
    }
}
dict for {type count} $excluded {
    puts "excluded $count instances of class $type"
}
if {[llength $unknown]} {
    fail "[llength $unknown] standard cells have no ASAP7 threshold suffix: [lrange [lsort -unique $unknown] 0 9]"
}
if {$total == 0} {
    fail "$odb_file holds no standard cell"
}

# RESULT
# The limit applies to every standard cell, spares included.
if {$total == $spares} {
    fail "$odb_file holds no standard cell but spares"
}
set logic_share [expr {100.0 * ($slvt - $spare_slvt) / ($total - $spares)}]
puts [format "SLVT without spares %d of %d cells, %.2f%%, and %d of %d spares ($spare_prefix*)" \
    [expr {$slvt - $spare_slvt}] [expr {$total - $spares}] $logic_share $spare_slvt $spares]
set share [expr {double($slvt) / $total}]
set summary [format "SLVT %d of %d standard cells, spares included, %.2f%% against at most %.0f%%" $slvt $total [expr {100 * $share}] [expr {100 * $slvt_limit}]]
if {$share > $slvt_limit} {
    fail $summary
}
puts "PASS $summary"
