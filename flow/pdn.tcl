source flow/common.tcl
set_thread_count $thread_count
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]

# SUPPLIES
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6 down to them and to the macros' M4 pins,
# then M7 up to the M8 and M9 mesh, whose M9 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

# M7 straps are one track wide, VDD and VSS on the two free tracks between reserved ones.
# A wider strap cannot keep its distance from both neighbouring reserved tracks.
# The first strap goes on the first free track at least 1 um inside the core.
set core_x0 [expr {double([[$block getCoreArea] xMin]) / [$block getDbUnitsPerMicron]}]
set group_pitch [expr {$m7_pitch * $m7_reserved_period}]
set free_x [expr {$m7_offset + ($m7_reserved_phase + 1) * $m7_pitch}]
set strap_x [expr {$free_x + ceil(($core_x0 + 1.0 - $free_x) / $group_pitch) * $group_pitch}]
set m7_width [dict get $m7_strap width]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch - $m7_width}] \
    -pitch [dict get $m7_strap pitch] -offset [expr {$strap_x - $m7_width / 2 - $core_x0}] -snap_to_grid

foreach layer {M8 M9} {
    set strap [set [string tolower $layer]_strap]
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
        -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default via arrays break the cut spacing of V6 to V8.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [dict get $cut_pitch M6_M7]
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch [dict get $cut_pitch M7_M8]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [dict get $cut_pitch M8_M9]

# MACRO GRID
# Each macro gets its own M5 straps onto its M4 supply pins, clear of the pin edge on
# either side, so that a mirrored macro keeps the same pin access.
define_pdn_grid -name macros -macro -cells $macro_masters -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid macros -layer M5 -width [dict get $macro_m5_strap width] \
    -spacing [dict get $macro_m5_strap spacing] -pitch [dict get $macro_m5_strap pitch] \
    -offset [dict get $macro_m5_strap offset]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# CONNECTIVITY
# The platform gives M8 and M9 no resistance, which stops the grid analysis.
foreach {layer resistance} $layer_resistance {
    set_layer_rc -layer $layer -resistance $resistance
}
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_stage pdn
