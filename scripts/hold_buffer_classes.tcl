source [file dirname [file dirname [file normalize [info script]]]]/flow/common.tcl

proc fail {message} {
    puts "HOLD FAIL $message"
    exit 1
}

# INPUTS
foreach name {HOLD_ODB HOLD_CHAINS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name names no file"
    }
    if {![file isfile $::env($name)] || [file size $::env($name)] == 0} {
        fail "$::env($name) is missing or empty"
    }
}
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]

# The resizer numbers new instances past those already in the database, so the ECO's hold
# buffers carry higher numbers than the tree's. HOLD_TREE_LAST, the highest number in the
# tree's database (its HOLD NAMES line), splits the two.
set tree_last [expr {[info exists ::env(HOLD_TREE_LAST)] ? $::env(HOLD_TREE_LAST) : ""}]
if {$tree_last ne "" && ![string is integer -strict $tree_last]} {
    fail "HOLD_TREE_LAST '$tree_last' is no number"
}

if {[catch {read_db $::env(HOLD_ODB)} message]} {
    fail "cannot read $::env(HOLD_ODB): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(HOLD_ODB) holds no block"
}

# SINKS
# Pins and ports that a net reaches through repeaters, as {class name} pairs.
proc net_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {[[$inst getMaster] isBlock]} {
            lappend sinks [list SRAM [$inst getName]/$pin]
        } elseif {[is_repeater $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[net_sinks $output]
            }
        } elseif {[string match SDF* [[$inst getMaster] getName]] && $pin eq "SI"} {
            lappend sinks [list Scan [$inst getName]/$pin]
        } else {
            lappend sinks [list Functional [$inst getName]/$pin]
        }
    }
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "OUTPUT"} {
            lappend sinks [list Port [$term getName]]
        }
    }
    return $sinks
}

# HOLD BUFFERS
set stages {tree}
if {$tree_last ne ""} {
    lappend stages eco
}
set classes {SRAM Scan Functional Port Mixed}
foreach stage $stages {
    foreach class $classes {
        set counts($stage,$class) 0
    }
}
set numbers {}
foreach inst [$block getInsts] {
    if {![string match $prefix* [$inst getName]]} continue
    if {![is_repeater $inst]} {
        fail "[$inst getName] of [[$inst getMaster] getName] is named as a hold buffer but is no repeater"
    }
    set output [[$inst findITerm Y] getNet]
    set sinks [expr {$output eq "NULL" ? {} : [net_sinks $output]}]
    if {![llength $sinks]} {
        fail "hold buffer [$inst getName] reaches no sink"
    }
    set found [lsort -unique [lmap sink $sinks {lindex $sink 0}]]
    set class [expr {[llength $found] == 1 ? $found : "Mixed"}]
    set stage tree
    if {[regexp "^${prefix}(\\d+)$" [$inst getName] -> number]} {
        lappend numbers $number
        if {$tree_last ne "" && $number > $tree_last} {
            set stage eco
        }
    } elseif {$tree_last ne ""} {
        fail "hold buffer [$inst getName] carries no number after '$prefix'"
    }
    incr counts($stage,$class)
    foreach sink $sinks {
        set sink_pins([lindex $sink 1]) [lindex $sink 0]
    }
}
if {![array exists sink_pins]} {
    fail "no instance of $::env(HOLD_ODB) is named $prefix*"
}

# CHAIN LIST
set chains {}
set file [open $::env(HOLD_CHAINS)]
set line_number 0
while {[gets $file line] >= 0} {
    incr line_number
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains [list $index $length {}]
        continue
    }
    if {![regexp {^\S+$} $line] || ![llength $chains]} {
        close $file
        fail "$::env(HOLD_CHAINS):$line_number: unparsed line '$line'"
    }
    set inst [$block findInst $line]
    if {$inst eq "NULL" || [$inst findITerm SI] eq "NULL"} {
        close $file
        fail "$::env(HOLD_CHAINS):$line_number: '$line' is no scan flop of the database"
    }
    lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
}
close $file
if {![llength $chains]} {
    fail "$::env(HOLD_CHAINS) lists no chain"
}

# LINKS
# Walks back from a scan input through repeaters to the flop or port at the head of the
# link, and returns the number of hold buffers on the way.
proc link_hold_buffers {net head load} {
    global prefix
    set held 0
    while 1 {
        lassign [net_driver $net] kind driver
        if {$kind eq "port"} {
            set found $driver
        } elseif {$kind eq "pin"} {
            set found [[$driver getInst] getName]
        } else {
            set found ""
        }
        if {$found eq $head} {
            return $held
        }
        if {$kind ne "pin" || ![is_repeater [$driver getInst]]} {
            fail "$load is not stitched behind $head"
        }
        if {[string match $prefix* $found]} {
            incr held
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

foreach kind {cross same port} {
    set links($kind) 0
    set held_links($kind) 0
    set held_buffers($kind) 0
}
foreach chain $chains {
    lassign $chain index length members
    if {[llength $members] != $length} {
        fail "$::env(HOLD_CHAINS): chain $index lists [llength $members] flops, header says $length"
    }
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        fail "chain $index has no scan_in or scan_out port"
    }
    set heads [concat [list [$scan_in getName]] [lmap inst $members {$inst getName}]]
    set loads [concat [lmap inst $members {$inst getName}] [list [$scan_out getName]]]
    set nets [concat [lmap inst $members {[$inst findITerm SI] getNet}] [list [$scan_out getNet]]]
    for {set k 0} {$k < [llength $nets]} {incr k} {
        set net [lindex $nets $k]
        if {$net eq "NULL"} {
            fail "chain $index: scan input of [lindex $loads $k] is open"
        }
        set count [link_hold_buffers $net [lindex $heads $k] "chain $index: [lindex $loads $k]"]
        if {$k == 0 || $k == [llength $members]} {
            set kind port
        } else {
            set from [lindex $members [expr {$k - 1}]]
            set to [lindex $members $k]
            set kind [expr {[[$from findITerm CLK] getNet] ne [[$to findITerm CLK] getNet] ? "cross" : "same"}]
        }
        incr links($kind)
        if {$count} {
            incr held_links($kind)
            incr held_buffers($kind) $count
        }
    }
}

# RESULT
set numbers [lsort -integer $numbers]
if {[llength $numbers]} {
    puts "HOLD NAMES $prefix[lindex $numbers 0] to $prefix[lindex $numbers end]"
}
foreach class {SRAM Scan Functional Port} {
    set pins [llength [lsearch -all -exact [lmap {pin kind} [array get sink_pins] {set kind}] $class]]
    if {$pins || $class ne "Port"} {
        puts "HOLD SINKS $class $pins pins"
    }
}
foreach stage $stages {
    set total 0
    foreach class $classes {
        if {$class eq "Port" && $counts($stage,Port) == 0} continue
        set label [expr {$tree_last eq "" ? "CLASS" : "CLASS $stage"}]
        puts "HOLD $label $class $counts($stage,$class)"
        incr total $counts($stage,$class)
    }
    puts "HOLD [expr {$tree_last eq "" ? "TOTAL" : "TOTAL $stage"}] $total"
}
if {$tree_last ne ""} {
    puts "HOLD TOTAL [tcl::mathop::+ {*}[lmap key [array names counts] {set counts($key)}]]"
}
puts "LINKS cross-leaf $links(cross), with hold buffers $held_links(cross); same-leaf $links(same), with hold buffers $held_links(same)"
puts "LINKS hold buffers on links: cross-leaf $held_buffers(cross), same-leaf $held_buffers(same), scan ports $held_buffers(port)"
puts "LINKS scan ports $links(port), with hold buffers $held_links(port)"
