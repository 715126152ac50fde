source flow/common.tcl

if {![info exists ::env(VIEW_CORNER)] || $::env(VIEW_CORNER) ni {SS FF}} {
    error "VIEW_CORNER must be SS or FF"
}
set corner $::env(VIEW_CORNER)
set role [dict get {SS slow FF fast} $corner]
set view_dir $build_dir/views
file mkdir $view_dir

# MODE CONSTRAINTS
# A session started below with VIEW_MODE set reads one mode's constraints as signoff does,
# after the corner's parasitics, and writes them as applied.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    suppress_message STA 1212
    foreach file [corner_libraries $corner] {
        if {[string match *_SEQ_* $file]} {
            set file $build_dir/views_liberty/[file tail $file]
        }
        read_liberty $file
    }
    read_db $build_dir/final.odb
    source $platform_dir/setRC.tcl
    read_spef $view_dir/narew_acl_$corner.spef
    set ::clock_tree_built 1
    array set ::env [list SIGNOFF_CORNER $corner SIGNOFF_ROLE $role SIGNOFF_MODE $mode]
    read_sdc constraints/narew_acl_$mode.sdc
    write_sdc -no_timestamp $view_dir/narew_acl_${mode}_$corner.sdc
    puts "CONSTRAINTS $mode at $corner ($role) written to $view_dir/narew_acl_${mode}_$corner.sdc"

    # PORT DRIVER SLEWS
    # The timing model's tables are centred on the transition that the locked driving cell
    # gives at each input. The SPEF is read again because the timer keeps the net models
    # from before the constraints' loads.
    if {$mode eq "func"} {
        read_spef $view_dir/narew_acl_$corner.spef
        sta::worst_slack_cmd max
        set slew_path $build_dir/views_port_slews_$corner.txt
        set output [open $slew_path w]
        foreach port [all_inputs] {
            set slews {}
            foreach property {slew_min_rise slew_max_rise slew_min_fall slew_max_fall} {
                lappend slews [format %.4f [get_property $port $property]]
            }
            puts $output "[get_full_name $port] $slews"
        }
        close $output
        puts "SLEWS of [llength [all_inputs]] inputs written to $slew_path"
    }
    exit
}

# The slow session also writes the views that do not depend on the corner.
set expected [list narew_acl_$corner.lib narew_acl_${corner}_early.lib narew_acl_$corner.spef narew_acl_func_$corner.sdc narew_acl_shift_$corner.sdc]
if {$corner eq "SS"} {
    lappend expected narew_acl.lef narew_acl.v
}
foreach name $expected {
    file delete $view_dir/$name
}

# LAYOUT
# Exactly one corner is loaded, so that no figure of the timing model mixes corners.
read_corner_libraries $corner
read_db $build_dir/final.odb
set block [ord::get_db_block]

# CORNER-FREE VIEWS
# Both are written ahead of extraction, which drops the router's patches from the database.
# Taps, fillers and decaps stay out of the netlist.
if {$corner eq "SS"} {
    set physical_masters {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
                lappend physical_masters [$master getName]
            }
        }
    }
    write_abstract_lef $view_dir/narew_acl.lef
    write_verilog -remove_cells $physical_masters $view_dir/narew_acl.v
}

# M7 OBSTRUCTIONS
# The default bloat merges neighbouring wires into large obstructions, which is wanted on the
# lower layers but would close the reserved M7 tracks that the top routes on. The M7
# obstructions are therefore replaced by the exact shapes of a second abstract without bloat.
if {$corner eq "SS"} {
    set exact_lef $build_dir/views_exact.lef
    write_abstract_lef -bloat_factor 0 $exact_lef
    set input [open $exact_lef]
    set exact_m7 {}
    set section ""
    set layer ""
    while {[gets $input line] >= 0} {
        set word [string trim $line]
        if {$word eq "OBS"} {
            set section obs
        } elseif {$section eq "obs" && $word eq "END"} {
            break
        } elseif {$section eq "obs" && ![regexp {^\s*LAYER\s+(\S+)} $line -> layer] && $layer eq "M7"} {
            lappend exact_m7 $line
        }
    }
    close $input
    file delete $exact_lef

    set input [open $view_dir/narew_acl.lef]
    set merged {}
    set section ""
    set layer ""
    set obstruction_sections 0
    while {[gets $input line] >= 0} {
        set word [string trim $line]
        if {$word eq "OBS"} {
            set section obs
            incr obstruction_sections
        } elseif {$section eq "obs" && $word eq "END"} {
            if {[llength $exact_m7]} {
                lappend merged "    LAYER M7 ;" {*}$exact_m7
            }
            set section ""
        } elseif {$section eq "obs"} {
            regexp {^\s*LAYER\s+(\S+)} $line -> layer
            if {$layer eq "M7"} continue
        }
        lappend merged $line
    }
    close $input
    if {$obstruction_sections != 1} {
        error "the abstract has $obstruction_sections obstruction sections, not one"
    }
    set output [open $view_dir/narew_acl.lef w]
    puts $output [join $merged "\n"]
    close $output
    puts "ABSTRACT M7 obstructions replaced by [llength $exact_m7] exact shapes"
}

# M7 RESERVATION IN THE ABSTRACT
# No M7 rectangle of the abstract may come within half a wire width plus the spacing of a
# reserved track's centre line.
if {$corner eq "SS"} {
    set m7 [[ord::get_db_tech] findLayer M7]
    set dbu [$block getDbUnitsPerMicron]
    set keepout [expr {([$m7 getWidth] / 2.0 + [$m7 getSpacing]) / $dbu}]
    set reserved_pitch [expr {$m7_pitch * $m7_reserved_period}]
    set first_reserved [expr {$m7_offset + $m7_reserved_phase * $m7_pitch}]
    set input [open $view_dir/narew_acl.lef]
    set layer ""
    set rectangles 0
    set intruding 0
    while {[gets $input line] >= 0} {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer] || $layer ne "M7"} continue
        if {![regexp {^\s*(RECT|POLYGON)} $line]} continue
        if {![regexp {^\s*RECT\s+([-\d.]+)\s+[-\d.]+\s+([-\d.]+)\s+[-\d.]+\s*;} $line -> x0 x1]} {
            error "cannot read the abstract's M7 shape '[string trim $line]'"
        }
        incr rectangles
        set index [expr {int(floor(($x0 - $keepout - $first_reserved) / $reserved_pitch + 1e-9)) + 1}]
        set centre [expr {$first_reserved + $index * $reserved_pitch}]
        if {$centre < $x1 + $keepout - 1e-6} {
            incr intruding
            if {$intruding <= 10} {
                puts [format "FAIL M7 rectangle %.3f to %.3f um lies within %.3f um of the reserved track at %.3f um" $x0 $x1 $keepout $centre]
            }
        }
    }
    close $input
    if {$intruding} {
        error "$intruding M7 rectangles of the abstract cover reserved tracks"
    }
    puts "ABSTRACT $rectangles M7 rectangles, none within $keepout um of a reserved track"
}

# PARASITICS
# OpenRCX has one rule set for ASAP7, so both corners' SPEF files hold the same nominal
# extraction. A database without detailed wires gets the platform's estimate from its
# global route instead.
source $platform_dir/setRC.tcl
set routed 0
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        incr routed
    } elseif {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        incr unrouted
    }
}
set spef $view_dir/narew_acl_$corner.spef
if {$routed == 0} {
    puts "PARASITICS estimated from the global route, not extracted: no net has detailed wires"
    estimate_parasitics -global_routing -spef_file $spef
} elseif {$unrouted > 0} {
    error "$unrouted nets have no detailed wires beside $routed that have, so the database is not fully routed"
} else {
    puts "PARASITICS extracted by OpenRCX from $routed routed nets"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
}

# CLOCK GATES
# The falling arc from CLK to GCLK of the kit's clock gates holds only when
# "(ENA) + (!ENA * SE)", which OpenSTA takes as no edge once SE is held at 1. Shift mode
# would then leave every gated register out of the mean clock arrival and pick another
# reference pin than signoff, so the mode sessions read run-time copies without that
# condition, as signoff does.
file mkdir $build_dir/views_liberty
foreach file [corner_libraries $corner] {
    if {![string match *_SEQ_* $file]} continue
    set input [open $file]
    set text [read $input]
    close $input
    set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {$count == 0} {
        error "$file: no clock gate condition found to drop"
    }
    set output [open $build_dir/views_liberty/[file tail $file] w]
    puts -nonewline $output $text
    close $output
}

# MODE SESSIONS
# Sessions of their own, one for each mode and both at once, write the constraints as
# signoff reads them, driving cell included. This session cannot replace the model's copy,
# because an input delay with a reference pin cannot be unset. The functional session also
# gives the port slews that the timing model is built around, so they start here.
file delete $build_dir/views_port_slews_$corner.txt
set sessions {}
foreach mode {func shift} {
    set ::env(VIEW_MODE) $mode
    lappend sessions $mode [open "|openroad -exit -no_splash -threads 1 flow/views.tcl 2>@1"]
}
unset ::env(VIEW_MODE)

# CONSTRAINTS
# The model is timed from a run-time copy of the functional constraints without
# set_driving_cell, because its tables take the port transitions as their index.
set source_sdc constraints/narew_acl_func.sdc
set view_sdc $build_dir/views_func_$corner.sdc
set input [open $source_sdc]
set lines [split [read $input] "\n"]
close $input
set kept {}
set removed 0
foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
        if {[string match {*\\} $line]} {
            error "$source_sdc: a set_driving_cell continues on the next line and cannot be dropped line by line"
        }
        incr removed
        continue
    }
    lappend kept $line
}
if {[string match *set_driving_cell* [join $kept "\n"]]} {
    error "$source_sdc: a set_driving_cell is left that is not a line of its own"
}
set output [open $view_sdc w]
puts -nonewline $output [join $kept "\n"]
close $output
puts "CONSTRAINTS $view_sdc from $source_sdc, $removed set_driving_cell lines dropped"

set ::clock_tree_built 1
set ::env(SIGNOFF_ROLE) $role
read_sdc $view_sdc

set mode_failures 0
foreach {mode session} $sessions {
    set log [read $session]
    set output [open $build_dir/views_${mode}_$corner.log w]
    puts -nonewline $output $log
    close $output
    if {[catch {close $session} message]} {
        puts "FAIL the $mode constraints session stopped: $message, see $build_dir/views_${mode}_$corner.log"
        incr mode_failures
    }
}
if {$mode_failures} {
    exit 1
}

# TIMING MODEL
source flow/timing_model.tcl

# RESULT
set missing 0
foreach name $expected {
    set path $view_dir/$name
    if {![file isfile $path] || [file size $path] == 0} {
        puts "FAIL $path was not written or is empty"
        incr missing
    } else {
        puts [format "VIEW %-50s %10d bytes" $path [file size $path]]
    }
}
if {$missing} {
    exit 1
}
puts "views $corner: [llength $expected] written"

# CHECKS
set ::env(VIEW_CHECK_ODB) $build_dir/final.odb
set ::env(VIEW_CHECK_DIR) $view_dir
set ::env(VIEW_CHECK_CORNER) $corner
set failed [catch {exec openroad -exit -no_splash -threads 1 scripts/check_views.tcl 2>@1} report]
puts $report
if {$failed} {
    exit 1
}

# The test top with the model against the test top with the netlist and SPEF.
set failed [catch {exec scripts/check_models.sh $corner $view_dir 2>@1} report]
puts $report
if {$failed} {
    exit 1
}
