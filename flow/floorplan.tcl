source flow/common.tcl
set_thread_count $thread_count

# NETLIST
read_corner_libraries SS
read_physical_libraries
read_verilog $build_dir/synth.v
link_design narew_acl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# OUTLINE
# The outline is frozen. Starting utilization counts the cells at the freeze, after
# synthesis, scan and the clock tree, so the synthesized area alone only guards it.
if {$cell_area > $frozen_cell_area} {
    error [format "synthesized cells take %.1f um2, more than the %.1f um2 of the frozen outline" $cell_area $frozen_cell_area]
}
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
set utilization [expr {($frozen_cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "FLOORPLAN synthesized cells %.1f um2, cells at freeze %.1f um2, macros %.1f um2, die %.3f x %.3f um (ratio %.4f), core %.3f x %.3f um, utilization %.2f%%" \
    $cell_area $frozen_cell_area $macro_area $die_width $die_height [expr {$die_width / $die_height}] $core_width $core_height [expr {100 * $utilization}]]

set core_x0 $die_margin
set core_y0 $die_margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site_name \
    -die_area [list 0 0 [expr {$core_x1 + $die_margin}] [expr {$core_y1 + $die_margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

odb::dbDoubleProperty_create $block start_cell_area_um2 $frozen_cell_area
odb::dbDoubleProperty_create $block synthesized_cell_area_um2 $cell_area
odb::dbDoubleProperty_create $block start_utilization $utilization

# TRACKS
# M7 keeps only the tracks between the reserved ones, so that neither the router nor the
# grid can put a wire on a reserved track.
source $platform_dir/openRoad/make_tracks.tcl
set m7 [[ord::get_db_tech] findLayer M7]
odb::dbTrackGrid_destroy [$block findTrackGrid $m7]
set reserved_pitch [expr {$m7_pitch * $m7_reserved_period}]
for {set track 0} {$track < $m7_reserved_period} {incr track} {
    if {$track == $m7_reserved_phase} continue
    set offset [expr {$m7_offset + $track * $m7_pitch}]
    make_tracks M7 -x_offset $offset -x_pitch $reserved_pitch -y_offset $m7_offset -y_pitch $m7_pitch
}

# MACROS
proc find_macros {master_name pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        if {![regexp "${pattern}\\\\?\\\[(\\d+)\\\\?\\\]" [$inst getName] -> index]} continue
        if {[dict exists $found $index]} {
            error "two macros match $pattern\[$index\]"
        }
        dict set found $index $inst
    }
    if {[lsort -integer [dict keys $found]] ne {0 1 2 3}} {
        error "expected $pattern\[0..3\] of $master_name, found [dict keys $found]"
    }
    return [lmap index {0 1 2 3} { dict get $found $index }]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-45s %-3s %9.3f %9.3f" [$inst getName] $orient $x $y]
}

set stage1_ways [find_macros fakeram_256x128 u_s1_way]
set stage2_ways [find_macros fakeram_256x128 u_s2_way]
set counter_banks [find_macros fakeram_256x64 u_cnt_bank]
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 12} {
    error "the netlist holds $macro_count macros, not the twelve of the floorplan"
}

# Ways 0 and 1 face one channel and ways 2 and 3 the next. The kit puts every pin on the
# macro's west edge, so the west way of a pair is mirrored.
set way_width [expr {double([[[lindex $stage1_ways 0] getMaster] getWidth]) / $dbu}]
set way_height [expr {double([[[lindex $stage1_ways 0] getMaster] getHeight]) / $dbu}]
set north_y [expr {$core_y1 - $way_height}]
set x $core_x0
foreach ways [list $stage1_ways $stage2_ways] {
    if {$ways eq $stage2_ways} {
        set stage2_x $x
    }
    foreach {west east} $ways {
        place_at $west $x $north_y MY
        set x [expr {$x + $way_width + $pin_channel}]
        place_at $east $x $north_y R0
        set x [expr {$x + $way_width + $back_gap}]
    }
}
set north_row_east [expr {$x - $back_gap}]

# The counter banks sit on the south edge under the stage-2 ways, in two facing pairs.
set bank_width [expr {double([[[lindex $counter_banks 0] getMaster] getWidth]) / $dbu}]
set bank_height [expr {double([[[lindex $counter_banks 0] getMaster] getHeight]) / $dbu}]
set x $stage2_x
foreach {west east} $counter_banks {
    place_at $west $x $core_y0 MY
    set x [expr {$x + $bank_width + $pin_channel}]
    place_at $east $x $core_y0 R0
    set x [expr {$x + $bank_width + $back_gap}]
}
set south_row_east [expr {$x - $back_gap}]

if {$north_row_east > $core_x1 - 20} {
    error "the north row ends at $north_row_east um, too close to the core's east edge $core_x1"
}
if {$north_y - $bank_height - $core_y0 < 20} {
    error "less than 20 um of rows between the north and south macro rows"
}
odb::dbDoubleProperty_create $block macro_halo_um $macro_halo

# ROWS AND TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
proc ports {args} {
    set names {}
    foreach pattern $args {
        set matched {}
        foreach term [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$term getName]]} {
                lappend matched [$term getName]
            }
        }
        if {![llength $matched]} {
            error "no port matches $pattern"
        }
        lappend names {*}[lsort -dictionary $matched]
    }
    return $names
}

# Spreads the ports evenly from one coordinate to another along an edge, on the layer's tracks.
proc place_pin_row {names edge layer from to} {
    global pin_length
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set width [expr {double([$tech_layer getWidth]) / $dbu}]
    set grid [$block findTrackGrid $tech_layer]
    if {$edge in {north south}} {
        lassign [$grid getGridPatternX 0] track_offset count track_pitch
    } else {
        lassign [$grid getGridPatternY 0] track_offset count track_pitch
    }
    set track_offset [expr {double($track_offset) / $dbu}]
    set track_pitch [expr {double($track_pitch) / $dbu}]
    set step [expr {[llength $names] > 1 ? ($to - $from) / ([llength $names] - 1) : 0}]
    if {[llength $names] > 1 && $step < 2 * $track_pitch} {
        error "[llength $names] pins do not fit on the $edge edge between $from and $to um"
    }
    set die_top [expr {double([[$block getDieArea] yMax]) / $dbu}]
    set index 0
    foreach name $names {
        set along [expr {$from + $index * $step}]
        set along [expr {$track_offset + round(($along - $track_offset) / $track_pitch) * $track_pitch}]
        switch $edge {
            north {
                set location [list $along [expr {$die_top - $pin_length / 2}]]
                set size [list $width $pin_length]
            }
            south {
                set location [list $along [expr {$pin_length / 2}]]
                set size [list $width $pin_length]
            }
            west {
                set location [list [expr {$pin_length / 2}] $along]
                set size [list $pin_length $width]
            }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
        incr index
    }
}

# Header pins under the stage-1 ways, verdict pins between them and the counter banks.
set header_ports [ports hdr_valid hdr_meta* hdr_len* hdr_tag* hdr_ready]
set verdict_ports [ports vrd_ready vrd_valid vrd_action* vrd_label* vrd_tag*]
set south_from [expr {$core_x0 + $pin_edge_clearance}]
set south_to [expr {$stage2_x - $pin_edge_clearance}]
set south_step [expr {($south_to - $south_from) / ([llength $header_ports] + [llength $verdict_ports])}]
set header_to [expr {$south_from + ([llength $header_ports] - 1) * $south_step}]
place_pin_row $header_ports south [dict get $pin_layers south] $south_from $header_to
place_pin_row $verdict_ports south [dict get $pin_layers south] [expr {$header_to + $south_step}] $south_to

# Clock and reset at the south centre.
set centre [expr {($core_x0 + $core_x1) / 2}]
place_pin_row [ports core_clk core_rst_n] south [dict get $pin_layers south] [expr {$centre - 0.5}] [expr {$centre + 0.5}]

# Register port over the north-east corner, beyond the north row.
set register_ports [ports reg_clk reg_rst_n reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata* reg_irq]
place_pin_row $register_ports north [dict get $pin_layers north] \
    [expr {$north_row_east + $pin_edge_clearance}] [expr {$core_x1 - $pin_edge_clearance}]

# Scan ports on the west edge, below the north row.
set scan_ports [ports scan_en scan_in* scan_out*]
place_pin_row $scan_ports west [dict get $pin_layers west] \
    [expr {$core_y0 + $pin_edge_clearance}] [expr {$north_y - $macro_halo - $pin_edge_clearance}]

foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        error "port [$term getName] has no place on the edges"
    }
}

write_stage floorplan
