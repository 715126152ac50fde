# Writes one line per placed instance (group, box in um) for scripts/layout_picture.py.
set database $::env(PICTURE_ODB)
set output $::env(PICTURE_BOXES)
read_db $database
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set channel [open $output w]

set die [$block getDieArea]
puts $channel "die [expr {[$die xMin] / $units}] [expr {[$die yMin] / $units}] [expr {[$die xMax] / $units}] [expr {[$die yMax] / $units}]"

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [$master getType]
    if {[string match "CORE_WELLTAP" $kind] || [string match "ENDCAP*" $kind] || [string match "CORE_SPACER" $kind]} {
        continue
    }
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$master isBlock]} {
        set group macro
    } else {
        regexp {^\\?([A-Za-z0-9_]+)} $name -> group
    }
    puts $channel "$group [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]"
}
close $channel
