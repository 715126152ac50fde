source flow/common.tcl
set_thread_count $thread_count
read_db $build_dir/pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]

# CHECKS
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $name] && ![is_flop $inst]} {
        error "[$inst getName] is a $name, which has no scan twin"
    }
}
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
    error "port $scan_enable_port has no net"
}

# SYNCHRONIZERS
set synchronizers [synchronizer_flops $block $asynchronous_ports]
foreach inst $synchronizers {
    puts "SYNCHRONIZER [$inst getName] ([clock_root $inst])"
}
if {![llength $synchronizers]} {
    error "no synchronizer stage found"
}

# SWAP
# Every other flop becomes its scan twin, with SE on the scan enable. SI stays open
# until the chains are stitched after placement. The flops are not placed yet, so the
# twin is a new instance of the same name on the same nets.
set swapped 0
set keep [dict create]
foreach inst $synchronizers {
    dict set keep [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![is_flop $inst] || [dict exists $keep [$inst getName]]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(DFF[HL]QN)(x\d_ASAP7_75t_\w+)$} $name -> plain suffix]} continue
    set twin [$db findMaster [dict get $scan_twins $plain]$suffix]
    if {$twin eq "NULL"} {
        error "no scan twin for $name"
    }
    set name [$inst getName]
    set nets [lmap pin {CLK D QN} { [$inst findITerm $pin] getNet }]
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $name]
    foreach pin {CLK D QN} net $nets {
        if {$net ne "NULL"} {
            [$inst findITerm $pin] connect $net
        }
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
set plain 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "SCAN swapped $swapped flops, kept $plain synchronizer flops plain"
if {$plain != [llength $synchronizers]} {
    error "$plain plain flops left, but [llength $synchronizers] synchronizer stages"
}

# SCAN ENABLE TREE
# The enable reaches every scan flop and clock gate. Left as one net of thousands of
# pins, its Steiner tree dominates every repair in placement, so it is split here into
# a buffer tree by instance name, which keeps the flops of one register together.
set buffer_master [$db findMaster $scan_enable_buffer]
set level 0
while 1 {
    set named {}
    foreach iterm [$scan_enable getITerms] {
        if {[$iterm isInputSignal]} {
            lappend named [list [[$iterm getInst] getName] $iterm]
        }
    }
    set loads [lmap pair [lsort -index 0 $named] { lindex $pair 1 }]
    if {[llength $loads] <= $scan_enable_fanout} break
    set group 0
    for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
        set name scan_enable_tree_${level}_$group
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set branch [odb::dbNet_create $block ${name}_net]
        foreach load [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]] {
            $load disconnect
            $load connect $branch
        }
        [$buffer findITerm Y] connect $branch
        [$buffer findITerm A] connect $scan_enable
        incr group
    }
    puts "SCAN ENABLE level $level: $group buffers"
    incr level
}

connect_supplies
write_stage scan
