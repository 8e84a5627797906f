# Fanout trees by location, after global placement
#
# The scan stage gives scan_en and the resets buffer trees in name order, so
# that repair does not stall on their Steiner trees. Placed, a group of names
# spreads over several rows of the staging ring, and its net crossed the
# macros, where every routing layer is blocked: on run R5's placement 243 of
# these nets had loads in more than one of the ring's channels, and most of
# the global-route overflow over the macros was theirs. Each tree is built
# again from the placed loads. Loads inside the ring's width are split by the
# channel that they sit in (the strip under the ring and the one above it
# count as channels), and loads east of the ring form a part of their own.
# Each part gets its own tree, whose root stands where the part opens to the
# logic: a channel's at its west mouth, the east part's under the ring's south
# east corner. Only the roots share the original net, which then runs along
# the ring's west side and under it.

proc tree_leaves {net} {
    # The loads of a net through the buffers of its name-order tree, and
    # those buffers.
    set leaves {}
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match "[$net getName]_fanout_*" [$inst getName]]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm X] getNet]
            } else {
                lappend leaves $iterm
            }
        }
    }
    return [list $leaves $buffers]
}

proc tree_groups {items limit} {
    # Cut items {x y iterm} into groups of at most limit: slices by x, then
    # runs by y within each slice.
    set count [llength $items]
    set groups [expr {($count + $limit - 1) / $limit}]
    set slices [expr {max(1, round(sqrt($groups)))}]
    set per_slice [expr {$limit * (($groups + $slices - 1) / $slices)}]
    set result {}
    set items [lsort -integer -index 0 $items]
    for {set first 0} {$first < $count} {incr first $per_slice} {
        set slice [lsort -integer -index 1 [lrange $items $first [expr {$first + $per_slice - 1}]]]
        for {set start 0} {$start < [llength $slice]} {incr start $limit} {
            lappend result [lrange $slice $start [expr {$start + $limit - 1}]]
        }
    }
    return $result
}

proc tree_buffer {name master x y loads} {
    # A placed buffer at (x, y) driving loads; returns {x y input}.
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    # A net of the buffer's own name would stand beside a cell of that name
    # in the Verilog netlist, which Yosys refuses.
    set net [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $net
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return [list $x $y [$buffer findITerm A]]
}

proc tree_part {prefix items root limit} {
    # Levels of buffers at the centroids of their groups until one root,
    # at root {x y} if given, drives the rest.
    set level 0
    while {[llength $items] > $limit} {
        set next {}
        set index 0
        foreach group [tree_groups $items $limit] {
            set xs [lmap item $group {lindex $item 0}]
            set ys [lmap item $group {lindex $item 1}]
            set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
            set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
            set master [expr {$level ? "sky130_fd_sc_hd__buf_8" : "sky130_fd_sc_hd__buf_4"}]
            lappend next [tree_buffer "${prefix}_${level}_$index" $master $x $y [lmap item $group {lindex $item 2}]]
            incr index
        }
        set items $next
        incr level
    }
    if {$root eq ""} {
        set xs [lmap item $items {lindex $item 0}]
        set ys [lmap item $items {lindex $item 1}]
        set root [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
    return [tree_buffer "${prefix}_root" sky130_fd_sc_hd__buf_8 {*}$root [lmap item $items {lindex $item 2}]]
}

proc location_tree {net limit} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]

    # The ring's outline and its row edges
    set ring_x0 ""
    set edges {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_sram_2kbyte_1rw1r_32x512_8"} continue
        set box [$inst getBBox]
        if {$ring_x0 eq "" || [$box xMin] < $ring_x0} { set ring_x0 [$box xMin] }
        if {![info exists ring_x1] || [$box xMax] > $ring_x1} { set ring_x1 [$box xMax] }
        lappend edges [$box yMin] [$box yMax]
    }
    if {$ring_x0 eq ""} { error "location_tree: no ring macros" }
    set edges [lsort -integer -unique $edges]
    set ring_y0 [lindex $edges 0]

    lassign [tree_leaves $net] leaves buffers
    set name [$net getName]
    set parts {}
    foreach iterm $leaves {
        lassign [[$iterm getInst] getLocation] x y
        if {$x >= $ring_x0 && $x < $ring_x1} {
            set part 0
            foreach edge $edges { if {$y >= $edge} { incr part } }
            set part "channel[expr {$part / 2}]"
        } elseif {$x >= $ring_x1} {
            set part east
        } else {
            set part west
        }
        dict lappend parts $part [list $x $y $iterm]
    }
    foreach buffer $buffers {
        set output [[$buffer findITerm X] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }

    # Roots: a channel's at its west mouth, the east part's under the ring
    set mouth [expr {$ring_x0 - round(20 * $dbu)}]
    set bands [concat [list [$core yMin]] $edges [list [$core yMax]]]
    set roots {}
    dict for {part items} $parts {
        if {[regexp {^channel(\d+)$} $part -> index]} {
            set y0 [lindex $bands [expr {2 * $index}]]
            set y1 [lindex $bands [expr {2 * $index + 1}]]
            set root [list $mouth [expr {($y0 + $y1) / 2}]]
        } elseif {$part eq "east"} {
            set root [list [expr {$ring_x1 + round(20 * $dbu)}] [expr {($ring_y0 + [$core yMin]) / 2}]]
        } else {
            set root ""
        }
        lappend roots [tree_part "${name}_tree_$part" $items $root $limit]
        puts [format "  %s: %d loads" $part [llength $items]]
    }
    foreach root $roots { [lindex $root 2] connect $net }
    puts "Net $name: [llength $leaves] loads in [dict size $parts] parts, [llength $buffers] name-order buffers replaced"
}

foreach name {scan_en core_rst_n} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} { error "fanout tree: no net $name" }
    location_tree $net $max_fanout
}
