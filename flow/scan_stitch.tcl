# Scan chains by location: 11 on clk, one on hclk, never mixing clocks

set block [ord::get_db_block]

# Clock of a register
# The clock pin is traced back through buffers, inverters and clock gates to
# its port.
proc clock_root {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set gate [$driver getInst]
        set iterm [$gate findITerm CLK]
        if {$iterm eq "NULL"} { set iterm [$gate findITerm A] }
        if {$iterm eq "NULL"} { return "" }
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm Q]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $iterm connect $net
    }
    return $net
}

# Units
# A synchronizer's first stage is kept together with the stage that it
# feeds, so no chain ends on it and the first stage feeds nothing else.
set units {}
set follower {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || ![string match *meta_q* [$inst getName]]} continue
    foreach load [[[$inst findITerm Q] getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} { dict set follower [$load getInst] $inst }
    }
}
set paired {}
dict for {second first} $follower { dict set paired $first $second }
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $follower $inst]} continue
    set members [list $inst]
    if {[dict exists $paired $inst]} { lappend members [dict get $paired $inst] }
    set clock_pin [$inst findITerm CLK]
    set falling 0
    if {$clock_pin eq "NULL"} { set clock_pin [$inst findITerm CLK_N]; set falling 1 }
    set root [clock_root $clock_pin]
    lassign [$inst getLocation] x y
    dict lappend units $root [list $members $x $y $falling]
}

# Order
# Each domain is cut into vertical strips of equal register count, one per
# chain. A chain climbs the west half of its strip and comes back down the
# east half, so both ends lie near the scan pins on the south edge. Falling
# edge registers go first.
proc order_strip {strip} {
    set strip [lsort -integer -index 1 $strip]
    set half [expr {[llength $strip] / 2}]
    set up [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set down [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set ordered [concat $up $down]
    return [concat [lsearch -all -inline -index 3 $ordered 1] [lsearch -all -inline -index 3 $ordered 0]]
}

set chains {}
foreach {root count first} [list clk $chains_core 0 hclk $chains_fabric $chains_core] {
    if {![dict exists $units $root]} { error "no scan registers on $root" }
    set all [lsort -integer -index 1 [dict get $units $root]]
    set total [llength $all]
    for {set index 0} {$index < $count} {incr index} {
        set from [expr {$index * $total / $count}]
        set to [expr {($index + 1) * $total / $count - 1}]
        dict set chains [expr {$first + $index}] [order_strip [lrange $all $from $to]]
    }
    dict unset units $root
}
if {[dict size $units]} { error "scan registers on unknown clocks: [dict keys $units]" }

# Stitch
set and_master [[ord::get_db] findMaster sky130_fd_sc_hd__and2_1]
set scan_mode [[$block findBTerm scan_mode] getNet]
set stitched 0
dict for {index chain} $chains {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        $scan_in connect $previous
    }
    foreach unit $chain {
        foreach inst [lindex $unit 0] {
            [$inst findITerm SCD] connect $previous
            set previous [output_net $inst]
            set last $inst
            incr stitched
        }
    }

    # scan_out is tied low in the RTL, through a tie cell or a buffer from a
    # shared constant. That driver goes with its net once nothing else uses
    # it, or the netlist would drive the port twice under one name.
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set tie [$scan_out getNet]
    $scan_out disconnect
    if {$tie ne "NULL" && [llength [$tie getITerms]] <= 1 && [llength [$tie getBTerms]] == 0} {
        foreach iterm [$tie getITerms] {
            set cell [$iterm getInst]
            set outputs [lmap pin [$cell getITerms] {expr {[$pin isOutputSignal] && [$pin getNet] ne "NULL" ? [$pin getNet] : [continue]}}]
            if {[llength $outputs] == 1} { odb::dbInst_destroy $cell }
        }
        if {![llength [$tie getITerms]]} { odb::dbNet_destroy $tie }
    }

    # Functional mode
    # The chain reaches its port through an and2 with scan_mode, so the port
    # stays low outside test as in the RTL. The gate starts beside the last
    # register, in its region if it has one, and detailed placement
    # legalizes it.
    set gate [odb::dbInst_create $block $and_master "scan_out_gate_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode
    set shared [$block findNet "scan_out\[$index\]"]
    if {$shared ne "NULL"} { $shared rename "scan_out_tie_$index" }
    set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
    [$gate findITerm X] connect $port_net
    $scan_out connect $port_net
    $gate setLocation {*}[$last getLocation]
    $gate setPlacementStatus PLACED
    if {[$last getGroup] ne "NULL"} { [$last getGroup] addInst $gate }
    puts "Chain $index: [llength [concat {*}[lmap unit $chain {lindex $unit 0}]]] registers"
}
puts "Stitched $stitched registers into [dict size $chains] chains"
