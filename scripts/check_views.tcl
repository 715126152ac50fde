source [file dirname [file dirname [file normalize [info script]]]]/flow/settings.tcl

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

proc read_file {path} {
    if {![file isfile $path] || [file size $path] == 0} {
        fail "$path is missing or empty"
    }
    set input [open $path]
    set text [read $input]
    close $input
    return $text
}

# INPUTS
# The SS views hold the abstract and the netlist beside the corner's own files.
foreach name {VIEW_CHECK_ODB VIEW_CHECK_DIR VIEW_CHECK_CORNER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set view_dir $::env(VIEW_CHECK_DIR)
set corner $::env(VIEW_CHECK_CORNER)
if {$corner ni {SS FF}} {
    fail "VIEW_CHECK_CORNER must be SS or FF"
}
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set constraint_dir [file dirname [file dirname [file normalize [info script]]]]/constraints
if {[catch {read_db $::env(VIEW_CHECK_ODB)} message]} {
    fail "cannot read $::env(VIEW_CHECK_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "no block in $::env(VIEW_CHECK_ODB)"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

# DATABASE PORTS
set signal_ports [dict create]
set power_ports [dict create]
foreach term [$block getBTerms] {
    set boxes {}
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set net [$term getNet]
    set loads [expr {$net eq "NULL" ? 0 : [llength [$net getITerms]]}]
    set entry [dict create direction [$term getIoType] boxes [lsort $boxes] loads $loads]
    if {[$term getSigType] in {POWER GROUND}} {
        dict set power_ports [$term getName] $entry
    } else {
        dict set signal_ports [$term getName] $entry
    }
}
puts "DATABASE [dict size $signal_ports] signal ports, [dict size $power_ports] supply ports"

if {$corner eq "SS"} {
    # ABSTRACT
    set lef_path $view_dir/narew_acl.lef
    set macro ""
    set pins [dict create]
    set obstructions [dict create]
    set size {}
    set section ""
    set layer ""
    set pin ""
    set line_number 0
    foreach line [split [read_file $lef_path] "\n"] {
        incr line_number
        set word [lindex $line 0]
        if {$macro eq ""} {
            regexp {^\s*MACRO\s+(\S+)} $line -> macro
            continue
        }
        switch -regexp -matchvar match -- $line {
            {^\s*$} - {^\s*(CLASS|FOREIGN)\s} - {^\s*END\s*$} {}
            {^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} {
                set size [list [lindex $match 1] [lindex $match 2]]
            }
            {^\s*PIN\s+(\S+)} {
                set section pin
                set pin [lindex $match 1]
                dict set pins $pin [dict create direction "" use "" boxes {}]
            }
            {^\s*DIRECTION\s+(\S+)\s*;} {
                dict set pins $pin direction [lindex $match 1]
            }
            {^\s*USE\s+(\S+)\s*;} {
                dict set pins $pin use [lindex $match 1]
            }
            {^\s*PORT\s*$} {}
            {^\s*OBS\s*$} {
                set section obs
            }
            {^\s*LAYER\s+(\S+)\s*;} {
                set layer [lindex $match 1]
            }
            {^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;} {
                set box [list $layer]
                foreach value [lrange $match 1 4] {
                    lappend box [expr {round($value * $dbu)}]
                }
                if {$section eq "pin"} {
                    dict with pins $pin {lappend boxes $box}
                } else {
                    dict lappend obstructions $layer [lrange $box 1 end]
                }
            }
            {^\s*END\s+(\S+)} {
                if {[lindex $match 1] eq $macro} break
                if {$section eq "pin" && [lindex $match 1] eq $pin} {
                    set section ""
                }
            }
            default {
                fail "$lef_path:$line_number: cannot read '[string trim $line]'"
            }
        }
    }
    judge [expr {$macro eq "narew_acl"}] "abstract macro '$macro'"
    judge [expr {[llength $size] == 2 && round([lindex $size 0] * $dbu) == [$die dx] && round([lindex $size 1] * $dbu) == [$die dy]}] \
        "abstract size [join $size { by }] um equals the die"

    # Signal pins as placed, each on the layer of its edge.
    set side_layers [dict create {*}$pin_layers]
    set mismatched {}
    set misplaced {}
    dict for {name port} $signal_ports {
        if {![dict exists $pins $name]} {
            lappend mismatched "$name missing"
            continue
        }
        set lef_pin [dict get $pins $name]
        if {[lsort [dict get $lef_pin boxes]] ne [dict get $port boxes]} {
            lappend mismatched "$name shapes [dict get $lef_pin boxes] against [dict get $port boxes]"
        }
        if {[dict get $lef_pin direction] ne [dict get $port direction] || [dict get $lef_pin use] ne "SIGNAL"} {
            lappend mismatched "$name [dict get $lef_pin direction] [dict get $lef_pin use]"
        }
        foreach box [dict get $lef_pin boxes] {
            lassign $box layer x0 y0 x1 y1
            set side [expr {$x0 == [$die xMin] ? "west" : $x1 == [$die xMax] ? "east" : $y0 == [$die yMin] ? "south" : $y1 == [$die yMax] ? "north" : "inside"}]
            if {![dict exists $side_layers $side] || [dict get $side_layers $side] ne $layer} {
                lappend misplaced "$name $layer $side"
            }
        }
    }
    dict for {name lef_pin} $pins {
        if {![dict exists $signal_ports $name] && ![dict exists $power_ports $name]} {
            lappend mismatched "$name is not a port of the database"
        }
    }
    foreach item [lrange [concat $mismatched $misplaced] 0 9] {
        puts "  $item"
    }
    judge [expr {![llength $mismatched]}] "abstract signal pins equal the database's [dict size $signal_ports] ports in shape, layer and direction"
    judge [expr {![llength $misplaced]}] "every signal pin on its edge's layer ($pin_layers)"

    # Supply pins are the M9 straps.
    foreach {name use} {VDD POWER VSS GROUND} {
        set straps {}
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach box [$swire getWires] {
                    if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
                        lappend straps [list M9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                }
            }
        }
        set boxes [expr {[dict exists $pins $name] ? [dict get $pins $name boxes] : {}}]
        set layers [lsort -unique [lmap box $boxes {lindex $box 0}]]
        judge [expr {[dict exists $pins $name] && [dict get $pins $name use] eq $use && $layers eq "M9"
                     && [llength $straps] && [lsort -unique $boxes] eq [lsort -unique $straps]}] \
            "supply pin $name, USE $use, [llength $boxes] shapes on [join $layers ,] for the database's [llength $straps] M9 straps"
    }

    set missing_layers {}
    foreach name {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $obstructions $name]} {
            lappend missing_layers $name
        }
    }
    judge [expr {![llength $missing_layers]}] "obstructions on M1 to M7, missing: [expr {[llength $missing_layers] ? $missing_layers : {none}}]"

    # RESERVED M7 TRACKS
    # A track is free when no M7 shape of the abstract, pin or obstruction, comes within half
    # a wire width plus the spacing of its centre line anywhere over the outline's height.
    set m7 [$tech findLayer M7]
    judge [expr {[$m7 getDirection] eq "VERTICAL"}] "M7 runs vertically"
    set m7_shapes [expr {[dict exists $obstructions M7] ? [dict get $obstructions M7] : {}}]
    dict for {name lef_pin} $pins {
        foreach box [dict get $lef_pin boxes] {
            if {[lindex $box 0] eq "M7"} {
                lappend m7_shapes [lrange $box 1 end]
            }
        }
    }
    set pitch [expr {round($m7_pitch * $dbu)}]
    set first [expr {[$die xMin] + round($m7_offset * $dbu)}]
    set keep_out [expr {[$m7 getWidth] / 2 + [$m7 getSpacing]}]
    set track_count [expr {([$die xMax] - $first) / $pitch + 1}]
    set reserved {}
    for {set track $m7_reserved_phase} {$track < $track_count} {incr track $m7_reserved_period} {
        dict set reserved $track {}
    }
    foreach box $m7_shapes {
        lassign $box x0 y0 x1 y1
        set low [expr {max(0, int(ceil(double($x0 - $keep_out - $first) / $pitch)))}]
        set high [expr {min($track_count - 1, int(floor(double($x1 + $keep_out - $first) / $pitch)))}]
        for {set track $low} {$track <= $high} {incr track} {
            set centre [expr {$first + $track * $pitch}]
            if {[dict exists $reserved $track] && $x1 > $centre - $keep_out && $x0 < $centre + $keep_out} {
                dict lappend reserved $track $box
            }
        }
    }
    set blocked 0
    dict for {track boxes} $reserved {
        if {[llength $boxes]} {
            incr blocked
            if {$blocked <= 10} {
                puts [format "  reserved track %d at %.3f um blocked by %s" $track \
                    [expr {double($first + $track * $pitch) / $dbu}] [lrange $boxes 0 2]]
            }
        }
    }
    judge [expr {$blocked == 0 && [dict size $reserved] > 0}] [format \
        "%d of %d reserved M7 tracks free from %.3f to %.3f um, %d abstract M7 shapes, keep-out %.3f um" \
        [expr {[dict size $reserved] - $blocked}] [dict size $reserved] [expr {double([$die yMin]) / $dbu}] \
        [expr {double([$die yMax]) / $dbu}] [llength $m7_shapes] [expr {double($keep_out) / $dbu}]]

    # Every M7 shape of the database lies inside the abstract's M7 shapes, so that the exact
    # obstructions hide nothing from the top's router.
    set bucket_width [expr {2 * $dbu}]
    foreach box $m7_shapes {
        lassign $box x0 y0 x1 y1
        for {set bucket [expr {$x0 / $bucket_width}]} {$bucket <= $x1 / $bucket_width} {incr bucket} {
            lappend buckets($bucket) $box
        }
    }
    proc covered {x0 y0 x1 y1} {
        global bucket_width buckets
        set candidates {}
        for {set bucket [expr {$x0 / $bucket_width}]} {$bucket <= $x1 / $bucket_width} {incr bucket} {
            if {![info exists buckets($bucket)]} continue
            foreach box $buckets($bucket) {
                lassign $box a0 b0 a1 b1
                if {$a0 <= $x0 && $b0 <= $y0 && $a1 >= $x1 && $b1 >= $y1} {
                    return 1
                }
                if {$a0 < $x1 && $a1 > $x0 && $b0 < $y1 && $b1 > $y0} {
                    lappend candidates $box
                }
            }
        }
        set xs [list $x0 $x1]
        set ys [list $y0 $y1]
        foreach box $candidates {
            lassign $box a0 b0 a1 b1
            lappend xs [expr {max($x0, min($x1, $a0))}] [expr {max($x0, min($x1, $a1))}]
            lappend ys [expr {max($y0, min($y1, $b0))}] [expr {max($y0, min($y1, $b1))}]
        }
        set xs [lsort -integer -unique $xs]
        set ys [lsort -integer -unique $ys]
        foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
            foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
                set inside 0
                foreach box $candidates {
                    lassign $box a0 b0 a1 b1
                    if {$a0 <= $xa && $a1 >= $xb && $b0 <= $ya && $b1 >= $yb} {
                        set inside 1
                        break
                    }
                }
                if {!$inside} {
                    return 0
                }
            }
        }
        return 1
    }
    set database_m7 {}
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    set iterator [odb::dbWirePathItr]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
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
                        foreach box [$via getBoxes] {
                            if {[$box getTechLayer] eq $m7} {
                                lappend database_m7 [list [$net getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
                            }
                        }
                    } elseif {[$shape getTechLayer] eq $m7} {
                        lappend database_m7 [list [$net getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    }
                }
            }
        }
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [$box getTechVia]
                    if {$via eq "NULL"} {
                        set via [$box getBlockVia]
                    }
                    lassign [$box getViaXY] x y
                    foreach via_box [$via getBoxes] {
                        if {[$via_box getTechLayer] eq $m7} {
                            lappend database_m7 [list [$net getName] [expr {[$via_box xMin] + $x}] [expr {[$via_box yMin] + $y}] \
                                [expr {[$via_box xMax] + $x}] [expr {[$via_box yMax] + $y}]]
                        }
                    }
                } elseif {[$box getTechLayer] eq $m7} {
                    lappend database_m7 [list [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    set uncovered 0
    foreach item $database_m7 {
        lassign $item owner x0 y0 x1 y1
        if {![covered $x0 $y0 $x1 $y1]} {
            incr uncovered
            if {$uncovered <= 10} {
                puts "  database M7 shape of $owner at ($x0 $y0) ($x1 $y1) dbu lies outside the abstract"
            }
        }
    }
    judge [expr {[llength $database_m7] > 0 && $uncovered == 0}] \
        "[llength $database_m7] M7 shapes of the database, wires and vias, inside the abstract's M7 shapes, $uncovered outside"

    # NETLIST
    set netlist_path $view_dir/narew_acl.v
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
                dict set physical_masters [$master getName] 1
            }
        }
    }
    set logical_instances 0
    foreach inst [$block getInsts] {
        if {![dict exists $physical_masters [[$inst getMaster] getName]]} {
            incr logical_instances
        }
    }
    set netlist_ports [dict create]
    set instances 0
    set physical 0
    set module ""
    foreach line [split [read_file $netlist_path] "\n"] {
        if {[regexp {^module\s+(\S+)\s*\(} $line -> name]} {
            set module $name
        } elseif {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction high low name]} {
            set direction [string toupper $direction]
            if {$high eq ""} {
                dict set netlist_ports $name $direction
            } else {
                for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                    dict set netlist_ports "$name\[$bit\]" $direction
                }
            }
        } elseif {[regexp {^\s+([A-Za-z]\w*)\s+(\S+)\s*\((\.|\s*$)} $line -> master]} {
            incr instances
            if {[dict exists $physical_masters $master]} {
                incr physical
            }
        }
    }
    set port_errors 0
    dict for {name port} $signal_ports {
        if {![dict exists $netlist_ports $name] || [dict get $netlist_ports $name] ne [dict get $port direction]} {
            incr port_errors
        }
    }
    judge [expr {$module eq "narew_acl" && $port_errors == 0 && [dict size $netlist_ports] == [dict size $signal_ports]}] \
        "netlist module '$module' with [dict size $netlist_ports] ports, $port_errors differ from the database"
    judge [expr {$instances == $logical_instances && $physical == 0}] \
        "netlist $instances instances for the database's $logical_instances without taps and fillers, $physical physical"
}

# PARASITICS
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND} && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        incr routed
    }
}
set spef_path $view_dir/narew_acl_$corner.spef
if {![file isfile $spef_path]} {
    fail "$spef_path is missing"
}
if {[catch {exec grep -c {^\*D_NET } $spef_path} spef_nets] || [catch {exec head -n 20 $spef_path} spef_header]} {
    fail "cannot read $spef_path"
}
judge [expr {[string match {*DESIGN "narew_acl"*} $spef_header] && $spef_nets == $routed}] \
    "$corner parasitics for $spef_nets nets, the database has $routed routed signal nets"

# TIMING MODEL
# The model gives the clock ports their insertion delay as min_clock_tree_path and
# max_clock_tree_path arcs. A port that the functional mode holds by set_case_analysis, and
# an input that reaches no cell, has no arc.
set lib_path $view_dir/narew_acl_$corner.lib
set model_pins [dict create]
set pg_pins {}
set pin ""
set library ""
set cell ""
set voltage ""
foreach line [split [read_file $lib_path] "\n"] {
    if {[regexp {^\s*library\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set library $name
    } elseif {[regexp {^\s*cell\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set cell $name
    } elseif {[regexp {^\s*nom_voltage\s*:\s*([\d.]+)} $line -> value]} {
        set voltage $value
    } elseif {[regexp {^\s*pg_pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        lappend pg_pins $name
        set pin ""
    } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> name]} {
        set pin $name
        dict set model_pins $pin [dict create direction "" clock 0 arcs {}]
    } elseif {[regexp {^\s*bus\s*\(} $line]} {
        set pin ""
    } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
        dict set model_pins $pin direction [string toupper $direction]
    } elseif {$pin ne "" && [regexp {^\s*clock\s*:\s*true} $line]} {
        dict set model_pins $pin clock 1
    } elseif {$pin ne "" && [regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        dict with model_pins $pin {lappend arcs $type}
    }
}
judge [expr {$library eq "narew_acl_$corner" && $cell eq "narew_acl"}] "$corner model library '$library', cell '$cell'"
set readable [expr {![catch {read_liberty $lib_path} message]}]
judge $readable "$corner model read by OpenSTA[expr {$readable ? "" : ": $message"}]"

set kit_voltage ""
set kit_lib $platform_dir/lib/NLDM/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]VT_${corner}_nldm_220123.lib
regexp {nom_voltage\s*:\s*([\d.]+)} [read_file $kit_lib] -> kit_voltage
judge [expr {$voltage ne "" && $voltage == $kit_voltage}] "$corner model at $voltage V, the kit's $corner cells at $kit_voltage V"
judge [expr {[lsort $pg_pins] eq {VDD VSS} && ![dict exists $model_pins VDD] && ![dict exists $model_pins VSS]}] \
    "$corner model supplies as pg_pin: [lsort $pg_pins]"

set held {}
set clock_ports {}
foreach line [split [read_file $constraint_dir/narew_acl_func.sdc] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+\S+\s+\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
        lappend held {*}$names
    }
    if {[regexp {^\s*create_clock\s.*\[get_ports\s+\{?([^\]\}]+)\}?\]} $line -> names]} {
        lappend clock_ports {*}$names
    }
}
set unarced {}
set exempt {}
set clock_errors {}
dict for {name port} $signal_ports {
    if {![dict exists $model_pins $name]} {
        lappend unarced "$name missing"
        continue
    }
    set model_pin [dict get $model_pins $name]
    set arcs [dict get $model_pin arcs]
    if {[dict get $model_pin direction] ne [dict get $port direction]} {
        lappend unarced "$name [dict get $model_pin direction]"
    } elseif {$name in $clock_ports} {
        if {![dict get $model_pin clock] || "min_clock_tree_path" ni $arcs || "max_clock_tree_path" ni $arcs} {
            lappend clock_errors $name
        }
    } elseif {$name in $held || ([dict get $port direction] eq "INPUT" && [dict get $port loads] == 0)} {
        lappend exempt $name
    } elseif {[dict get $port direction] eq "INPUT"
              && ![llength [lsearch -all -regexp $arcs {^(setup|hold|recovery|removal)_(rising|falling)$}]]} {
        lappend unarced "$name no setup or hold"
    } elseif {[dict get $port direction] eq "OUTPUT"
              && ![llength [lsearch -all -regexp $arcs {^(rising_edge|falling_edge|combinational)$}]]} {
        lappend unarced "$name no arc"
    }
}
foreach item [lrange $unarced 0 9] {
    puts "  $item"
}
judge [expr {![llength $unarced]}] \
    "$corner model has an arc or constraint on each of [expr {[dict size $signal_ports] - [llength $exempt] - [llength $clock_ports]}] signal ports, [llength $unarced] without; left out as held or unread: [join $exempt ,]"
judge [expr {[llength $clock_ports] && ![llength $clock_errors]}] \
    "$corner model clock pins [join $clock_ports ,] with min and max clock tree path, [llength $clock_errors] without"

# CONSTRAINTS
# Each mode as signoff reads it: its clocks, case analysis and driving cell, and the late
# cell derate of the corner.
set late_derate [expr {$corner eq "SS" ? 1.092 : 1.05}]
foreach mode {func shift} {
    set source [read_file $constraint_dir/narew_acl_$mode.sdc]
    set written [read_file $view_dir/narew_acl_${mode}_$corner.sdc]
    set expected {}
    foreach {-> name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $source] {
        lappend expected [list $name [expr {double($period)}]]
    }
    set found {}
    foreach {-> name period} [regexp -all -inline {create_clock -name (\S+) -period (\S+)} $written] {
        lappend found [list $name [expr {double($period)}]]
    }
    regexp {set_case_analysis (\d) \[get_ports scan_en\]} $source -> source_case
    set written_case ""
    regexp {set_case_analysis (\d) \[get_ports \{scan_en\}\]} $written -> written_case
    set written_derate ""
    regexp {set_timing_derate (?:-cell_delay )?-late ([\d.]+)\n} $written -> written_derate
    set driving_cells [regexp -all {\nset_driving_cell } $written]
    judge [expr {[llength $expected] && [lsort $found] eq [lsort $expected] && $written_case eq $source_case
                 && $driving_cells > 0 && $written_derate ne "" && abs($written_derate - $late_derate) < 1e-4}] \
        "$corner $mode constraints: clocks [lsort $found], scan_en at $written_case, $driving_cells driving cells, late cell derate $written_derate"
}

# RESULT
if {$failures} {
    puts "views $corner: $failures checks failed"
    exit 1
}
puts "views $corner: every check passed"
