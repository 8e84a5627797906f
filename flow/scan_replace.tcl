# Scan replacement: every register becomes its scan twin, shift enable on scan_en

source [file join [file dirname [info script]] load.tcl]
read_db $build/2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# odb cannot swap to a master with more pins, so each register is rebuilt
# under its own name with the same connections and place.
set replaced 0
foreach inst [$block getInsts] {
    set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
    if {$twin eq "NULL"} continue
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} { lappend connections [[$iterm getMTerm] getName] [$iterm getNet] }
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    set group [$inst getGroup]
    odb::dbInst_destroy $inst

    set inst [odb::dbInst_create $block $twin $name]
    foreach {pin net} $connections { [$inst findITerm $pin] connect $net }
    [$inst findITerm SCE] connect $scan_enable
    if {$group ne "NULL"} { $group addInst $inst }
    if {$status ne "NONE"} {
        $inst setOrient $orient
        $inst setLocation {*}$location
        $inst setPlacementStatus $status
    }
    incr replaced
}
puts "Replaced $replaced registers by scan flops"

# High fanout nets
# scan_en, and the resets, reach thousands of pins. Every resize of one of
# their registers makes the estimator rebuild the whole net's Steiner tree,
# which stalled repair for over ten minutes, so each such net gets a buffer
# tree now. Loads are grouped in name order, which keeps a register bank in
# one group, and the placer then pulls each buffer to its group. Clock nets
# are left to the tree builder.
proc fanout_tree {net} {
    global max_fanout
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads [list [[$iterm getInst] getName] $iterm] }
    }
    set loads [lmap load [lsort -dictionary -index 0 $loads] {lindex $load 1}]
    set level 0
    while {[llength $loads] > $max_fanout} {
        set master [[ord::get_db] findMaster [expr {$level ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]]
        set inputs {}
        for {set first 0} {$first < [llength $loads]} {incr first $max_fanout} {
            set name "[$net getName]_fanout_${level}_[expr {$first / $max_fanout}]"
            set buffer [odb::dbInst_create $block $master $name]
            set branch [odb::dbNet_create $block ${name}_net]
            [$buffer findITerm X] connect $branch
            foreach iterm [lrange $loads $first [expr {$first + $max_fanout - 1}]] {
                $iterm disconnect
                $iterm connect $branch
            }
            [$buffer findITerm A] connect $net
            lappend inputs [$buffer findITerm A]
        }
        set loads $inputs
        incr level
    }
    return $level
}

foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] <= 10 * $max_fanout} continue
    set clock 0
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] in {CLK CLK_N}} { set clock 1; break }
    }
    if {$clock} continue
    puts "Net [$net getName]: [llength [$net getITerms]] pins, buffer tree of [fanout_tree $net] levels"
}

write_db $build/2_2_scan.odb
