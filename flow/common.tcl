source [file dirname [info script]]/settings.tcl

# RUN
set build_dir [expr {[info exists ::env(NAREW_BUILD)] ? $::env(NAREW_BUILD) : "build/flow"}]
set thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 8}]
set platform_dir [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7

# LIBRARIES
# Liberty files of one corner (SS or FF) for every flavour in use, macros included.
proc corner_libraries {corner} {
    global platform_dir vt_flavors macro_masters
    set files {}
    foreach vt $vt_flavors {
        set lib $platform_dir/lib/NLDM
        lappend files $lib/asap7sc7p5t_AO_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz \
            $lib/asap7sc7p5t_OA_${vt}VT_${corner}_nldm_211120.lib.gz \
            $lib/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib \
            $lib/asap7sc7p5t_SIMPLE_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    foreach macro $macro_masters {
        lappend files $platform_dir/lib/NLDM/$macro.lib
    }
    return $files
}

proc read_corner_libraries {corner} {
    suppress_message STA 1212
    foreach file [corner_libraries $corner] {
        read_liberty $file
    }
}

proc read_physical_libraries {} {
    global platform_dir vt_flavors macro_masters
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach vt $vt_flavors {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $platform_dir/lef/$macro.lef
    }
}

# STAGES
# Loads a stage's database with both corners' libraries, the functional constraints as
# signoff reads them at the slow corner, and the platform's RC.
proc load_stage {odb} {
    global platform_dir
    define_corners SS FF
    suppress_message STA 1212
    foreach corner {SS FF} {
        foreach file [corner_libraries $corner] {
            read_liberty -corner $corner $file
        }
    }
    read_db $odb
    set_legalize_padding
    set ::env(SIGNOFF_ROLE) slow
    read_sdc constraints/narew_acl_func.sdc
    source $platform_dir/setRC.tcl
}

# Derates of the constraints for a corner role: aged (slow) or fresh (fast). The lines are
# taken from the constraints' DERATES section, so that their figures stand in one place.
proc set_role_derates {role} {
    set input [open constraints/narew_acl_func.sdc]
    set text [read $input]
    close $input
    if {![regexp {\n# DERATES\n(.*?)\n\n} $text -> section]} {
        error "constraints/narew_acl_func.sdc has no DERATES section"
    }
    if {![regexp {\n(set aging [^\n]*)\n} $text -> aging_line]} {
        error "constraints/narew_acl_func.sdc sets no aging factor"
    }
    set corner_role $role
    eval $aging_line
    eval $section
}

# Padding of every detailed placement in a session, so that no stage packs cells closer
# than placement left them.
proc set_legalize_padding {} {
    global legalize_padding
    set_placement_padding -global -left $legalize_padding -right $legalize_padding
}

# Global-route capacity kept back on each layer.
proc set_route_adjustment {} {
    global route_adjustment
    foreach {layer share} $route_adjustment {
        set_global_routing_layer_adjustment $layer $share
    }
}

# Supply pins of every cell, new ones too, on VDD and VSS.
proc connect_supplies {} {
    add_global_connection -net VDD -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -pin_pattern {^VSS$} -ground
    global_connect
}

proc write_stage {name} {
    global build_dir
    check_spares [ord::get_db_block]
    write_db $build_dir/$name.odb
}

# SPARE CELLS
proc is_spare {inst} {
    global spare_prefix
    return [string match ${spare_prefix}* [$inst getName]]
}

# Name, cell, place and status of every spare, so that a later stage can show that it
# moved, resized or removed none.
proc spare_signature {block} {
    package require md5
    set lines {}
    foreach inst [$block getInsts] {
        if {[is_spare $inst]} {
            lappend lines [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] \
                [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    return [md5::md5 -hex [join [lsort $lines] \n]]
}

# From the spare stage on, every stage ends with its spares as that stage left them:
# fixed, inputs on their group's tie cells and outputs open.
proc check_spares {block} {
    set property [odb::dbIntProperty_find $block spare_count]
    if {$property eq "NULL"} return
    set count 0
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} continue
        incr count
        if {[$inst getPlacementStatus] ne "FIRM"} {
            error "spare [$inst getName] is [$inst getPlacementStatus], not FIRM (FIXED in DEF)"
        }
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {[$iterm isInputSignal]} {
                lassign [net_driver_uncached $net] kind driver
                if {$kind ne "pin" || ![is_spare [$driver getInst]] || ![string match TIE* [[[$driver getInst] getMaster] getName]]} {
                    error "spare input [$inst getName]/[[$iterm getMTerm] getName] is not on a spare tie cell"
                }
            } elseif {![string match TIE* [[$inst getMaster] getName]] && $net ne "NULL"} {
                error "spare output [$inst getName]/[[$iterm getMTerm] getName] drives net [$net getName]"
            } elseif {[string match TIEHI* [[$inst getMaster] getName]] && \
                    ($net eq "NULL" || [llength [$net getITerms]] != 1 || [llength [$net getBTerms]])} {
                error "spare TIEHI [$inst getName] is not alone on its own net"
            }
        }
    }
    if {$count != [$property getValue]} {
        error "$count spares, but the spare stage placed [$property getValue]"
    }
    set signature [[odb::dbStringProperty_find $block spare_signature] getValue]
    if {[spare_signature $block] ne $signature} {
        error "a spare was moved, resized or changed in status since the spare stage"
    }
    puts "SPARES $count kept, fixed and tied"
}

proc net_driver_uncached {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# NETLIST TRACING
proc is_repeater {inst} {
    return [regexp {^(BUF|INV|CKINV|HB)} [[$inst getMaster] getName]]
}

proc is_clock_gate {inst} {
    return [string match ICG* [[$inst getMaster] getName]]
}

# CLOCK TRUNK
# A clock-tree net above the leaves: a clock net with at least one load, whose every load
# is a buffer, an inverter or a clock gate, none a register or macro. The port nets of the
# clocks count when they drive only such cells. The tree stage gives these nets the
# clock_trunk rule, and the clock layer share is measured over them.
proc is_clock_trunk {net} {
    if {[$net getSigType] ne "CLOCK"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![is_repeater $inst] && ![is_clock_gate $inst]} {
            return 0
        }
        incr loads
    }
    return [expr {$loads > 0}]
}

proc is_flop {inst} {
    return [regexp {^(DFF[HL]QN|SDF[HL])x} [[$inst getMaster] getName]]
}

# {port NAME} or {pin ITERM} for the driver of a net, or {} when it has none. Clock nets
# have thousands of pins, so each net is searched once.
proc net_driver {net} {
    global net_drivers
    if {$net eq "NULL"} {
        return {}
    }
    if {[info exists net_drivers($net)]} {
        return $net_drivers($net)
    }
    set found {}
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            set found [list port [$term getName]]
        }
    }
    if {![llength $found]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set found [list pin $iterm]
                break
            }
        }
    }
    set net_drivers($net) $found
    return $found
}

# The port that clocks a register, through buffers, inverters and clock gates.
proc clock_root {inst} {
    set iterm [$inst findITerm CLK]
    while 1 {
        lassign [net_driver [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return $driver
        }
        if {$kind eq ""} {
            return ""
        }
        set gate [$driver getInst]
        if {[string match ICG* [[$gate getMaster] getName]]} {
            set iterm [$gate findITerm CLK]
        } elseif {[is_repeater $gate]} {
            set iterm [$gate findITerm A]
        } else {
            return "logic:[$gate getName]"
        }
    }
}

# What drives a flop's D input through buffers and inverters: {port NAME}, {flop INST} or {logic}.
proc data_source {inst} {
    set iterm [$inst findITerm D]
    while 1 {
        lassign [net_driver [$iterm getNet]] kind driver
        if {$kind eq "port"} {
            return [list port $driver]
        }
        if {$kind eq ""} {
            return {logic}
        }
        set gate [$driver getInst]
        if {[is_flop $gate]} {
            return [list flop $gate]
        }
        if {![is_repeater $gate]} {
            return {logic}
        }
        set iterm [$gate findITerm A]
    }
}

# Synchronizer stages found by structure: the first stage samples a flop of another clock,
# or an asynchronous port, straight on its D pin, and the second stage, of the same clock,
# samples the first stage the same way.
proc synchronizer_flops {block asynchronous_ports} {
    global net_drivers
    array unset net_drivers
    set found {}
    foreach inst [$block getInsts] {
        if {![is_flop $inst]} continue
        lassign [data_source $inst] kind first
        if {$kind ne "flop" || [clock_root $first] ne [clock_root $inst]} continue
        lassign [data_source $first] kind source
        if {($kind eq "port" && $source in $asynchronous_ports)
            || ($kind eq "flop" && [clock_root $source] ne [clock_root $first])} {
            lappend found $first $inst
        }
    }
    return [lsort -unique $found]
}
