# Clock trees: an inverter trunk from the clk pin to balanced taps, leaf trees below

source [file join [file dirname [info script]] load.tcl]

# The tree is built against the slow corner alone. With both corners loaded
# the builder finds no layout for its dummy loads (CTS-0118), and the repair
# stage times both.
load_stage 3_place.odb slow
set block [ord::get_db_block]
set micron [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set trunk_cell sky130_fd_sc_hd__clkbuf_16

# Macro outlines
# Trunk buffers stay clear of the SRAMs, whose pin drivers and capture flops
# fill the rows along their edges.
set macro_clearance 12.0
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / $micron - $macro_clearance}] [expr {[$box yMin] / $micron - $macro_clearance}] \
        [expr {[$box xMax] / $micron + $macro_clearance}] [expr {[$box yMax] / $micron + $macro_clearance}]]
}

set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / $micron}]
set core_y0 [expr {[$core yMin] / $micron}]
set core_x1 [expr {[$core xMax] / $micron}]
set core_y1 [expr {[$core yMax] / $micron}]

proc free_point {x y} {
    global keepouts core_x0 core_y0 core_x1 core_y1
    set x [expr {min(max($x, $core_x0 + 5), $core_x1 - 5)}]
    set y [expr {min(max($y, $core_y0 + 5), $core_y1 - 5)}]
    for {set pass 0} {$pass < 4} {incr pass} {
        set moved 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} continue
            set choices [list [list [expr {$x - $x0}] $x0 $y] [list [expr {$x1 - $x}] $x1 $y] \
                [list [expr {$y - $y0}] $x $y0] [list [expr {$y1 - $y}] $x $y1]]
            lassign [lindex [lsort -real -index 0 $choices] 0] - x y
            set moved 1
        }
        if {!$moved} break
    }
    return [list $x $y]
}

proc add_buffer {master name x y input} {
    global block micron
    lassign [free_point $x $y] x y
    set cell [[ord::get_db] findMaster $master]
    set inst [odb::dbInst_create $block $cell $name]
    $inst setLocation [expr {round($x * $micron - [$cell getWidth] / 2)}] [expr {round($y * $micron - [$cell getHeight] / 2)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block clknet_$name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $input
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return $net
}

proc pin_centre {block name} {
    global micron
    set box [[$block findBTerm $name] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2 / $micron}]]
}

# The net that a clock gate drives, or NULL for a register
proc gated_net {iterm} {
    foreach output [[$iterm getInst] getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
        foreach load [[$output getNet] getITerms] {
            if {[[$load getMTerm] getSigType] eq "CLOCK"} { return [$output getNet] }
        }
    }
    return NULL
}

# Sinks of clk
# SRAM clock pins stay off the trunk until the leaves are built.
set clock_net [[$block findBTerm clk] getNet]
set sinks {}
set sram_pins {}
set gates {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_pins $iterm
        $iterm disconnect
        continue
    }
    lassign [$iterm getAvgXY] - x y
    # The builder moves each clock gate to the middle of its registers
    # (within 77 um on r28, the ring's capture gates by up to 1.3 mm from
    # where placement left them), so a gate counts from there.
    set gated [gated_net $iterm]
    if {$gated ne "NULL"} {
        dict set gates $iterm $gated
        set loads [lmap load [$gated getITerms] { if {![$load isInputSignal]} continue; set load }]
        if {[llength $loads]} {
            set x [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getAvgXY] 1 }]] / [llength $loads]}]
            set y [expr {[tcl::mathop::+ {*}[lmap load $loads { lindex [$load getAvgXY] 2 }]] / [llength $loads]}]
        }
    }
    lappend sinks [list [expr {$x / $micron}] [expr {$y / $micron}] $iterm 1.0]
}

proc centre {sinks} {
    set x 0.0
    set y 0.0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 0]}]
        set y [expr {$y + [lindex $sink 1]}]
    }
    return [list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]]
}

proc halves {sinks} {
    set xs [lsort -real [lmap sink $sinks { lindex $sink 0 }]]
    set ys [lsort -real [lmap sink $sinks { lindex $sink 1 }]]
    set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
    set sorted [lsort -real -index $axis $sinks]
    set total [tcl::mathop::+ {*}[lmap sink $sorted { lindex $sink 3 }]]
    set sum 0.0
    set middle 0
    foreach sink $sorted {
        set sum [expr {$sum + [lindex $sink 3]}]
        incr middle
        if {$sum >= $total / 2} break
    }
    return [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
}

# Ring channels
# The SRAMs block met1 to met4, so a clock wire crosses the ring only in
# the corridor between its banks or the channels between its rows. Routed
# around a macro, a trunk net of R9 came out far longer than its estimate.
set ring_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_ring.* [$inst getName]]} continue
    set box [$inst getBBox]
    lappend ring_boxes [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] { expr {$value / $micron} }]
}
set ring_x0 [tcl::mathfunc::min {*}[lmap box $ring_boxes { lindex $box 0 }]]
set ring_x1 [tcl::mathfunc::max {*}[lmap box $ring_boxes { lindex $box 2 }]]
set ring_y0 [tcl::mathfunc::min {*}[lmap box $ring_boxes { lindex $box 1 }]]
set ring_y1 [tcl::mathfunc::max {*}[lmap box $ring_boxes { lindex $box 3 }]]
set lefts [lsort -real -unique [lmap box $ring_boxes { lindex $box 0 }]]
set rights [lsort -real -unique [lmap box $ring_boxes { lindex $box 2 }]]
set corridor_x [expr {([lindex $rights 0] + [lindex $lefts 1]) / 2}]
set bottoms [lsort -real -unique [lmap box $ring_boxes { lindex $box 1 }]]
set tops [lsort -real -unique [lmap box $ring_boxes { lindex $box 3 }]]
set channels [list [expr {($core_y0 + $ring_y0) / 2}]]
foreach top [lrange $tops 0 end-1] bottom [lrange $bottoms 1 end] { lappend channels [expr {($top + $bottom) / 2}] }
lappend channels [expr {($ring_y1 + $core_y1) / 2}]
set middle_y [lindex [lsort -real -index 1 [lmap y [lrange $channels 1 end-1] { list $y [expr {abs($y - ($core_y0 + $core_y1) / 2)}] }]] 0 0]

# Trunk
# Inverters drive the trunk: at the slow corner a clkinv_16 has about half
# the intrinsic delay of a clkbuf_16 and a little more drive. Each branch
# has an inverter of its own at the node where it starts, so a net carries
# one branch, and every path from the root passes the same number of
# inverters, an even number in all.
set trunk_inverter sky130_fd_sc_hd__clkinv_16
set max_segment 550.0
set taps {}
set trunk_places [dict create]

proc drive {name x y input} {
    set net [add_buffer $::trunk_inverter $name $x $y $input]
    set inst [[$net getFirstOutput] getInst]
    dict set ::trunk_places $inst [$inst getLocation]
    return $net
}

# Places along a path of points at equal steps from its start, count of them
proc along {points count} {
    set length 0.0
    foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
        set length [expr {$length + abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
    }
    set places {}
    for {set step 0} {$step < $count} {incr step} {
        set want [expr {$length * $step / $count}]
        foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
            set piece [expr {abs([lindex $b 0] - [lindex $a 0]) + abs([lindex $b 1] - [lindex $a 1])}]
            if {$want <= $piece} {
                set share [expr {$piece > 0 ? $want / $piece : 0}]
                lappend places [list [expr {[lindex $a 0] + $share * ([lindex $b 0] - [lindex $a 0])}] \
                    [expr {[lindex $a 1] + $share * ([lindex $b 1] - [lindex $a 1])}]]
                break
            }
            set want [expr {$want - $piece}]
        }
    }
    return [list $places $length]
}

# A run of inverters along a path; returns the net at its far end, and
# leaves its nodes in run_nodes
proc run {input points count name} {
    set net $input
    set index 0
    set ::run_nodes {}
    foreach place [lindex [along $points $count] 0] {
        lappend ::run_nodes [list $net {*}$place]
        set net [drive ${name}_$index {*}$place $net]
        incr index
    }
    return $net
}

# H-tree over a box: each level halves the longer side, and the branch
# drivers stand at the node. A tap is the net of a last-level driver,
# kept with its place and the nodes above it, each as its input net and
# place.
proc htree {input x y width height levels name {above {}}} {
    if {!$levels} return
    set axis [expr {$width >= $height ? 0 : 1}]
    foreach side {-1 1} index {0 1} {
        if {$axis == 0} {
            set child [list [expr {$x + $side * $width / 4}] $y [expr {$width / 2}] $height]
        } else {
            set child [list $x [expr {$y + $side * $height / 4}] $width [expr {$height / 2}]]
        }
        set net [drive ${name}_$index $x $y $input]
        set nodes [concat $above [list [list $input $x $y]]]
        if {$levels == 1} {
            lappend ::taps [list {*}[lrange $child 0 1] $net $nodes]
        } else {
            htree $net {*}$child [expr {$levels - 1}] ${name}_$index $nodes
        }
    }
}

# Points on a line, paired into a binary tree whose nodes stand halfway
# between their two children, so that siblings are equally far
proc line_node {points} {
    if {[llength $points] == 1} { return [lindex $points 0] }
    set half [expr {([llength $points] + 1) / 2}]
    set a [line_node [lrange $points 0 [expr {$half - 1}]]]
    set b [line_node [lrange $points $half end]]
    return [list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]]
}
proc line_tree {input points name {above {}}} {
    lassign [line_node $points] x y
    if {[llength $points] == 1} return
    set half [expr {([llength $points] + 1) / 2}]
    set index 0
    foreach part [list [lrange $points 0 [expr {$half - 1}]] [lrange $points $half end]] {
        set net [drive ${name}_$index $x $y $input]
        set nodes [concat $above [list [list $input $x $y]]]
        if {[llength $part] == 1} {
            lappend ::taps [list {*}[lindex $part 0] $net $nodes]
        } else {
            line_tree $net $part ${name}_$index $nodes
        }
        incr index
    }
}
proc line_depth {count} {
    return [expr {$count <= 1 ? 0 : 1 + [line_depth [expr {($count + 1) / 2}]]}]
}

# Branches
# The logic west of the ring and the burst column east of it each get an
# H-tree. The ring's own registers (write registers, read capture flops
# and their gates) sit in its channels. Each channel that holds some gets
# a branch of its own, which ends in a tap for the part of the channel
# beside each bank. The branches run up and down the corridor between the
# banks, except to the channel below the lowest row: the corridor beside
# that row carries about 50 met4 wires from the interface strip, and on
# r28 both a tap net and a gate feed that were meant to run down it were
# routed round the ring instead (3.1 and 3.4 mm, 0.85 and 1.2 ns of slew
# at ss). That channel is fed from the ring's west edge.
set west_box [list $core_x0 $core_y0 [expr {$ring_x0 - $macro_clearance}] $core_y1]
set east_box [list [expr {$ring_x1 + $macro_clearance}] $core_y0 $core_x1 $core_y1]
set west_levels 5
set east_levels 3
set ring_edge_x [expr {$ring_x0 - $macro_clearance}]
set ring_rows {}
foreach y $channels {
    set parts [dict create]
    foreach sink $sinks {
        lassign $sink x sink_y
        if {$x > $ring_x0 && $x < $ring_x1 - $macro_clearance && abs($sink_y - $y) < 100} {
            dict lappend parts [expr {$x < $corridor_x ? 0 : 1}] $x
        }
    }
    if {![dict size $parts]} continue
    set points [lmap bank [lsort [dict keys $parts]] {
        set xs [dict get $parts $bank]
        list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y
    }]
    lappend ring_rows $points
}
proc box_centre {box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
}
# Path from a node at the box centre down to a tap
proc htree_length {box levels} {
    lassign $box x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set height [expr {$y1 - $y0}]
    set length 0.0
    for {set level 0} {$level < $levels} {incr level} {
        if {$width >= $height} {
            set length [expr {$length + $width / 4}]
            set width [expr {$width / 2}]
        } else {
            set length [expr {$length + $height / 4}]
            set height [expr {$height / 2}]
        }
    }
    return $length
}

# Root
# The root stands in the middle channel, where the paths to the two
# H-trees are equally long.
lassign [box_centre $west_box] west_x west_y
lassign [box_centre $east_box] east_x east_y
set east_y $middle_y
set west_length [htree_length $west_box $west_levels]
set east_length [htree_length $east_box $east_levels]
set root_x [expr {($west_x + $east_x + $east_length - $west_length - abs($middle_y - $west_y)) / 2}]
set root_x [expr {min(max($root_x, $ring_x0 + $macro_clearance), $corridor_x)}]
set root_y $middle_y

# Every branch from the root passes the same number of inverters: the
# shorter trees get more repeaters on the way to their centre.
set depth [expr {max($west_levels, $east_levels, 1) + 1}]
set spine_x [expr {$ring_x0 - $macro_clearance}]
lassign [pin_centre $block clk] pin_x pin_y
set spine [list [list $pin_x $pin_y] [list $spine_x $pin_y] [list $spine_x $root_y] [list $root_x $root_y]]
set spine_count [expr {int(ceil([lindex [along $spine 1] 1] / $max_segment))}]
if {($spine_count - 1 + $depth) % 2} { incr spine_count }
puts [format "clk trunk: root at (%.0f, %.0f), spine %.0f um in %d segments, %d inverters to each tap, corridor at x %.0f, %d ring channels" \
    $root_x $root_y [lindex [along $spine 1] 1] $spine_count [expr {$spine_count - 1 + $depth}] $corridor_x [llength $ring_rows]]

# The pin's buffer keeps the port's load small.
set pin_net [add_buffer $trunk_cell clk_pin $pin_x $pin_y $clock_net]
set root_net $pin_net
set index 0
foreach place [lrange [lindex [along $spine $spine_count] 0] 1 end] {
    set root_net [drive clk_spine_$index {*}$place $root_net]
    incr index
}

set net [run $root_net [list [list $root_x $root_y] [list $west_x $root_y] [list $west_x $west_y]] [expr {$depth - $west_levels}] clk_west]
htree $net $west_x $west_y [expr {[lindex $west_box 2] - [lindex $west_box 0]}] [expr {[lindex $west_box 3] - [lindex $west_box 1]}] $west_levels clk_west_h $run_nodes
set net [run $root_net [list [list $root_x $root_y] [list $east_x $root_y] [list $east_x $east_y]] [expr {$depth - $east_levels}] clk_east]
htree $net $east_x $east_y [expr {[lindex $east_box 2] - [lindex $east_box 0]}] [expr {[lindex $east_box 3] - [lindex $east_box 1]}] $east_levels clk_east_h $run_nodes
# Ring branches
# One inverter carries the clock from the root along the middle channel
# to the corridor, where the branches to the channels above the lowest row
# start, so that the root net keeps few loads. The branch to the lowest
# channel starts at the root and takes that inverter's place in its count.
set lowest_y [tcl::mathfunc::min {*}[lmap points $ring_rows { lindex $points 0 1 }]]
set hub_net ""
set channel_index 0
foreach points $ring_rows {
    set y [lindex $points 0 1]
    lassign [line_node $points] end_x end_y
    set levels [line_depth [llength $points]]
    if {$y == $lowest_y && $y < $ring_y0} {
        set net [run $root_net [list [list $root_x $root_y] [list $ring_edge_x $root_y] [list $ring_edge_x $y] [list $end_x $y]] \
            [expr {$depth - $levels}] clk_ring_$channel_index]
        set above $run_nodes
    } else {
        if {$hub_net eq ""} { set hub_net [drive clk_ring_hub $root_x $root_y $root_net] }
        set net [run $hub_net [list [list $corridor_x $root_y] [list $corridor_x $y] [list $end_x $y]] \
            [expr {$depth - 1 - $levels}] clk_ring_$channel_index]
        set above [concat [list [list $root_net $root_x $root_y]] $run_nodes]
    }
    if {[llength $points] == 1} {
        lappend taps [list {*}[lindex $points 0] $net $above]
    } else {
        line_tree $net $points clk_ring_${channel_index}_t $above
    }
    incr channel_index
}

# Sinks to taps
# A register joins the nearest tap. A clock gate is fed two nodes above its
# tap, by feed buffers of at most gate_fanout gates each, so that the gate
# and the leaf tree below it stand in for the last trunk level and the tap's
# leaf tree. Behind a root buffer of their own, or fed three nodes above
# through the builder's buffers, the gates came out up to 0.6 ns after the
# registers; at twelve gates a feed, the longer feed nets left 20 gates
# 0.3 ns after the latest tap (probe cts on 3_place.odb of r26). The feeds
# are clkbuf_8: 16 of them once stood at one node among the queue registers,
# and as clkbuf_16 they doubled the load of its trunk net, whose slew then
# rose from 0.27 to 0.34 ns on the global route and made that quadrant
# 0.1 ns later than the rest.
set gate_fanout 4
set feed_cell sky130_fd_sc_hd__clkbuf_8
set gate_nodes [dict create]
set gate_sinks [dict create]
set tap_sinks [dict create]
set node_gates [dict create]
# Registers and gates between the ring's banks go to ring taps only. Given
# to the nearest tap, the read capture flops at the west bank joined a tap
# of the west tree, whose leaf tree then ran along the channel and gained
# 0.9 ns in global routing (probe cts, route of 4_cts.odb from r26).
# A ring sink takes a tap of its own channel.
set ring_taps [lmap tap $taps { if {![string match *clk_ring* [[lindex $tap 2] getName]]} continue; set tap }]
set other_taps [lmap tap $taps { if {[string match *clk_ring* [[lindex $tap 2] getName]]} continue; set tap }]
foreach sink $sinks {
    lassign $sink x y iterm
    set ring [expr {[llength $ring_taps] && $x > $ring_x0 && $x < $ring_x1 - 50}]
    set best ""
    foreach tap [expr {$ring ? $ring_taps : $other_taps}] {
        set distance [expr {($ring ? 10 : 1) * abs([lindex $tap 1] - $y) + abs([lindex $tap 0] - $x)}]
        if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $tap] }
    }
    set tap [lindex $best 1]
    set nodes [lindex $tap 3]
    if {[dict exists $gates $iterm] && [llength $nodes] >= 2} {
        dict lappend node_gates [lindex $nodes end-1] $sink
        dict set gate_nodes $iterm $nodes
        dict set gate_sinks $iterm $sink
    } else {
        dict lappend tap_sinks [lindex $tap 2] $iterm
    }
}
set tap_nets {}
foreach tap $taps {
    set net [lindex $tap 2]
    if {![dict exists $tap_sinks $net]} {
        odb::dbInst_destroy [[$net getFirstOutput] getInst]
        odb::dbNet_destroy $net
        continue
    }
    foreach iterm [dict get $tap_sinks $net] {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
}

# Feed span
# Feeds that stood at their trunk node drove up to 650 um of wire to their
# gates (clk_gate_feed_40 on r28's placement: 876 um on the global route,
# 0.45 ns of slew at its gates at ss), and in run R13 its 24 registers came
# 0.7 ns after the mean once routed. A clkbuf_8 at ss reaches 0.19 ns of
# slew at about 63 fF, which leaves 240 um of met3 or met4 (0.19 fF/um)
# beside four gate pins. The wire's own RC at that length adds under 1 ps,
# so its capacitance sets the bound. A feed and its gates span at most
# feed_span, which leaves a fifth for the router's detours, and the feed
# stands by its gates, as near its node as the span allows.
set feed_span 200.0
proc span {sinks} {
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}
proc feed_place {node sinks} {
    lassign $node - node_x node_y
    set xs [lmap sink $sinks { lindex $sink 0 }]
    set ys [lmap sink $sinks { lindex $sink 1 }]
    set x [expr {min(max($node_x, [tcl::mathfunc::min {*}$xs]), [tcl::mathfunc::max {*}$xs])}]
    set y [expr {min(max($node_y, [tcl::mathfunc::min {*}$ys]), [tcl::mathfunc::max {*}$ys])}]
    set spare [expr {max(0.0, $::feed_span - [span $sinks])}]
    set step [expr {min($spare, abs($node_x - $x))}]
    set x [expr {$node_x > $x ? $x + $step : $x - $step}]
    set spare [expr {$spare - $step}]
    set step [expr {min($spare, abs($node_y - $y))}]
    set y [expr {$node_y > $y ? $y + $step : $y - $step}]
    return [list $x $y]
}

# Feed trunks
# Wire from a node to feeds by their gates slows every tap below the node if
# the node's own net carries it: the latest tap came 0.36 ns later on
# estimates, and the mean insertion on the global route at ss rose by 0.45 ns
# (probe c1 on 3_place.odb of r28). The feeds hang instead on inverters of
# their own (twins) beside the one that drives the node, with its input, so
# that they pass the same stages and load no tap branch. A twin drives at
# most trunk_wire of wire, estimated as a spanning tree over it and its
# feeds: a clkinv_16 at ss reaches 0.25 ns of slew at about 250 fF, some
# 1,200 um of met3 or met4 beside six feeds. With one twin for each node,
# the busiest twin's net came to 0.55 ns of slew at ss on the global route,
# and the mean insertion rose by 0.41 ns (probe c2).
set trunk_wire 1000.0
set feed_trunks [dict create]
proc feed_trunk {input {key 0}} {
    global feed_trunks trunk_places micron
    if {[dict exists $feed_trunks [list $input $key]]} { return [dict get $feed_trunks [list $input $key]] }
    set driver [[$input getFirstOutput] getInst]
    set master [$driver getMaster]
    lassign [$driver getLocation] x y
    set net [add_buffer [$master getName] clk_feed_trunk_[dict size $feed_trunks] [expr {($x + [$master getWidth] / 2) / $micron}] \
        [expr {($y + [$master getHeight] / 2) / $micron}] [[$driver findITerm A] getNet]]
    set twin [[$net getFirstOutput] getInst]
    dict set trunk_places $twin [$twin getLocation]
    dict set feed_trunks [list $input $key] $net
    return $net
}
proc trunk_length {x y places} {
    set points [concat [list [list $x $y]] $places]
    set distance [lrepeat [llength $points] Inf]
    lset distance 0 0.0
    set open [lsearch -all $points *]
    set length 0.0
    while {[llength $open]} {
        set best [lindex $open 0]
        foreach index $open { if {[lindex $distance $index] < [lindex $distance $best]} { set best $index } }
        set length [expr {$length + [lindex $distance $best]}]
        set open [lsearch -all -inline -not -exact $open $best]
        lassign [lindex $points $best] best_x best_y
        foreach index $open {
            lassign [lindex $points $index] other_x other_y
            set step [expr {abs($other_x - $best_x) + abs($other_y - $best_y)}]
            if {$step < [lindex $distance $index]} { lset distance $index $step }
        }
    }
    return $length
}

set feeds 0
proc feed_gates {node members fanout} {
    global feed_cell trunk_places feeds feed_span trunk_wire micron
    set parts [list $members]
    set wide 1
    while {$wide} {
        set wide 0
        set parts [concat {*}[lmap part $parts {
            if {[llength $part] <= $fanout && [span $part] <= $feed_span} { list $part } else { incr wide; halves $part }
        }]]
    }
    set input [lindex $node 0]
    lassign [[[$input getFirstOutput] getInst] getLocation] x y
    set x [expr {$x / $micron}]
    set y [expr {$y / $micron}]
    set twins [list [lmap part $parts { list {*}[feed_place $node $part] $part 1.0 }]]
    set long 1
    while {$long} {
        set long 0
        set twins [concat {*}[lmap places $twins {
            if {[llength $places] < 2 || [trunk_length $x $y $places] <= $trunk_wire} { list $places } else { incr long; halves $places }
        }]]
    }
    set twin 0
    foreach places $twins {
        foreach place $places {
            lassign $place feed_x feed_y part
            set net [add_buffer $feed_cell clk_gate_feed_$feeds $feed_x $feed_y [feed_trunk $input $twin]]
            set feed [[$net getFirstOutput] getInst]
            dict set trunk_places $feed [$feed getLocation]
            foreach sink $part {
                set iterm [lindex $sink 2]
                $iterm disconnect
                $iterm connect $net
            }
            incr feeds
        }
        incr twin
    }
}
# The ring's capture gates lie far apart along its channels, and the ring's
# taps come early, so each gate there gets a feed of its own.
dict for {node members} $node_gates {
    set fanout [expr {[string match *clk_ring* [[lindex $node 0] getName]] ? 1 : $gate_fanout}]
    feed_gates $node $members $fanout
}
puts "clk: [llength $sinks] sinks, [llength $tap_nets] taps, [dict size $gates] clock gates on $feeds feeds, [llength $sram_pins] SRAM clock pins"
set taps $tap_nets

# hclk
# The AHB registers sit together at the south edge; one buffer at the pin
# and a leaf tree serve them.
set fabric_net [[$block findBTerm hclk] getNet]
lassign [pin_centre $block hclk] pin_x pin_y
set fabric_sinks [$fabric_net getITerms]
set fabric_tap [add_buffer $trunk_cell hclk_pin $pin_x $pin_y $fabric_net]
foreach iterm $fabric_sinks {
    $iterm disconnect
    $iterm connect $fabric_tap
    set gated [gated_net $iterm]
    if {$gated ne "NULL"} { dict set gates $iterm $gated }
}

# The builder hangs its own buffers on the gated nets, so gates are
# recognised later by this list.
set gate_cells [dict create]
foreach iterm [dict keys $gates] { dict set gate_cells [$iterm getInst] 1 }

# Leaf trees
# The builder works on the listed nets only, so the trunk is kept as built,
# and splits the list at spaces, so the names go in as one string.
estimate_parasitics -placement
pad_ties
set leaf_nets [join [lmap net [concat $taps [dict values $gates] [list $fabric_tap]] { $net getName }]]
clock_tree_synthesis -clk_nets $leaf_nets -root_buf $trunk_cell \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} -sink_clustering_enable
set_propagated_clock [all_clocks]

# The builder moves the driver of each listed net beside its own root
# buffer, and some gate feeds as well, which made trunk nets up to 2,000 um
# long and unequal (probe cts on 3_place.odb of r26). The trunk inverters
# and gate feeds go back to their nodes.
dict for {inst place} $trunk_places { $inst setLocation {*}$place }

# Leaf roots
# The builder puts a root buffer of its own at the end of each tap net. A
# clkinv_16 on the tap driver's input net takes the place of both: one
# stage less, with the same polarity.
set tap_roots {}
set root_inverter [[ord::get_db] findMaster $trunk_inverter]
set root_index 0
foreach net $taps {
    set tap [[$net getFirstOutput] getInst]
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set root [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || [[$root getMaster] getName] ne $trunk_cell} {
        lappend tap_roots $tap
        continue
    }
    set feed [[$tap findITerm A] getNet]
    set output [[$root findITerm X] getNet]
    set place [$root getLocation]
    dict unset trunk_places $tap
    odb::dbInst_destroy $tap
    odb::dbInst_destroy $root
    odb::dbNet_destroy $net
    # An inverter has other pin names than a buffer, so it replaces the
    # root buffer as a new instance.
    set inverter [odb::dbInst_create $block $root_inverter clk_leaf_root_$root_index]
    $inverter setLocation {*}$place
    $inverter setPlacementStatus PLACED
    [$inverter findITerm A] connect $feed
    [$inverter findITerm Y] connect $output
    lappend tap_roots $inverter
    incr root_index
}

# SRAM clock pins
# Each pin joins the leaf net of the nearest ungated registers, which are
# the write-data or read-address registers placed at its own port, so that
# the macro and the registers that feed it are clocked together.
proc behind_gate {net} {
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
        if {[dict exists $::gate_cells [$driver getInst]]} { return 1 }
        set input [[$driver getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} break
        set net [$input getNet]
    }
    return 0
}

set leaf_nets {}
foreach inst [$block getInsts] {
    if {![string match sky130_fd_sc_hd__clkbuf_* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [behind_gate $net]} continue
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getSigType] eq "CLOCK" && ![dict exists $gate_cells [$iterm getInst]]} {
            lappend leaf_nets $net
            break
        }
    }
}
foreach iterm $sram_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach net $leaf_nets {
        foreach load [$net getITerms] {
            if {![$load isInputSignal] || [[$load getMTerm] getSigType] ne "CLOCK"} continue
            lassign [$load getAvgXY] - load_x load_y
            set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
            if {$best eq "" || $distance < [lindex $best 0]} { set best [list $distance $net] }
        }
    }
    lassign $best distance net
    $iterm connect $net
    puts [format "%s/%s on %s, %.0f um from its nearest register" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$net getName] [expr {$distance / $micron}]]
}

# Slow leaf edges
# The builder sizes its leaves against 0.5 ns at the slow corner, but clock
# pins must stay within 150 ps at the typical corner, which is about 0.24 ns
# at the slow one. A leaf buffer whose pins are slower than leaf_slew gets a
# copy, fed from its own input net, that takes the half of its loads
# farther from it, so that no load gains a stage. A leaf buffer with one load
# moves next to it. Clock gates count as well as registers: in run R4 the
# SRAM capture gates, alone on their leaves, saw 305 ps at the typical
# corner. On r28's detailed route a pin's slew at the typical corner came
# to 0.65 to 0.7 times its placement estimate at the slow one, so 0.19 ns
# here gives about 135 ps there (0.22 left 49 pins over 150 ps).
set leaf_slew 0.19
set split_index 0
set moved_leaves 0
# A sparse leaf (six write-data registers over 440 x 550 um in run R3) needs
# more than one split, so the split repeats on the new edges.
proc split_slow_leaves {} {
    global gate_cells leaf_slew split_index moved_leaves micron
    set slow_leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        # Clock gates are fed from the trunk, and a copy of their feed would
        # load a trunk net.
        if {[dict exists $gate_cells [[sta::sta_to_db_pin $pin] getInst]]} continue
        set vertex [lindex [$pin vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9 <= $leaf_slew} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
        dict set slow_leaves [$driver getInst] 1
    }
    foreach leaf [dict keys $slow_leaves] {
        lassign [$leaf getLocation] leaf_x leaf_y
        set loads {}
        foreach iterm [[[$leaf findITerm X] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            lassign [$iterm getAvgXY] - x y
            lappend loads [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] $x $y $iterm]
        }
        if {[llength $loads] < 2} {
            lassign [lindex $loads 0] - x y
            lassign [free_point [expr {$x / $micron}] [expr {$y / $micron}]] x y
            $leaf setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
            incr moved_leaves
            continue
        }
        # The loads are halved across their longer spread, and the half
        # whose centre lies farther from the buffer moves: cut by distance
        # alone, a net that also fed a leaf buffer 1.2 mm away gave one copy
        # a load on each side of it.
        set parts [halves [lmap load $loads { list [lindex $load 1] [lindex $load 2] [lindex $load 3] 1.0 }]]
        set far {}
        set far_distance -1
        foreach part $parts {
            lassign [centre $part] x y
            set distance [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}]
            if {$distance > $far_distance} {
                set far $part
                set far_distance $distance
            }
        }
        lassign [centre $far] x y
        set net [add_buffer [[$leaf getMaster] getName] clk_split_$split_index [expr {$x / $micron}] [expr {$y / $micron}] \
            [[$leaf findITerm A] getNet]]
        foreach load $far {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        incr split_index
    }
    return [dict size $slow_leaves]
}
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    if {![split_slow_leaves]} break
}
puts "leaf buffers split for slew: $split_index, moved to their one load: $moved_leaves"

# Balance between taps and gates
# The leaf trees differ in depth, and a gate adds a stage, so the registers
# under each tap root or clock gate are measured as a group. A group that
# comes out early gets buffers in front of its root or gate, in passes,
# each buffer worth the delay that such a buffer added in the pass before.
# Groups are few (taps and gates), so the trunk stays as built.
proc clock_input {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && ([[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "A")} { return $iterm }
    }
    return NULL
}

proc group_sinks {inst {kind sinks}} {
    set found {}
    set nets [list [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[string match sky130_fd_sc_hd__clkbuf_* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[dict exists $::gate_cells [$iterm getInst]]} {
                if {$kind eq "gates"} { lappend found [$iterm getInst] }
            } elseif {$kind eq "gates"} {
                continue
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

proc group_latencies {groups} {
    set latency [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set latency [sta::sta_to_db_pin $pin] \
            [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set means [dict create]
    dict for {inst sinks} $groups {
        set values [lmap iterm $sinks { if {![dict exists $latency $iterm]} continue; dict get $latency $iterm }]
        if {[llength $values]} { dict set means $inst [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] }
    }
    return $means
}

# A tap root is held back by the latest of its own registers and of the
# gates below it, so that padding it never pushes a gate past the target.
set groups [dict create]
set below [dict create]
foreach inst $tap_roots {
    dict set groups $inst [group_sinks $inst]
    dict set below $inst [group_sinks $inst gates]
}
foreach iterm [dict keys $gates] {
    dict set groups [$iterm getInst] [group_sinks [$iterm getInst]]
    dict set below [$iterm getInst] {}
}
estimate_parasitics -placement
set means [group_latencies $groups]

# Late gates
# A gate whose registers still come after those of the latest tap moves to
# a feed of its own two nodes further up, which keeps the polarity. The feed
# stands by the gate on a twin of that node, so that neither the feed net
# nor the node's own net gets the long wire. One that comes out later there
# goes back. A node takes at most late_per_node of them, so that their twin
# stays light.
set late_margin 0.05
set late_per_node 10
set latest_tap [tcl::mathfunc::max {*}[lmap inst $tap_roots { if {![dict exists $means $inst]} continue; dict get $means $inst }]]
set late {}
dict for {iterm nodes} $gate_nodes {
    set inst [$iterm getInst]
    if {[llength $nodes] < 4 || ![dict exists $means $inst] || [dict get $means $inst] < $latest_tap + $late_margin} continue
    lappend late [list [dict get $means $inst] $iterm [lindex $nodes end-3]]
}
set taken [dict create]
set moved {}
foreach entry [lsort -real -decreasing -index 0 $late] {
    lassign $entry mean iterm node
    if {[dict exists $taken $node] && [dict get $taken $node] >= $late_per_node} continue
    dict incr taken $node
    set old [$iterm getNet]
    set net [add_buffer $feed_cell clk_gate_feed_$feeds {*}[feed_place $node [list [dict get $gate_sinks $iterm]]] [feed_trunk [lindex $node 0] late]]
    incr feeds
    $iterm disconnect
    $iterm connect $net
    lappend moved [list $iterm $old $net $mean]
}
estimate_parasitics -placement
set means [group_latencies $groups]
set kept 0
foreach entry $moved {
    lassign $entry iterm old net mean
    set inst [$iterm getInst]
    if {[dict get $means $inst] < $mean} {
        incr kept
        continue
    }
    $iterm disconnect
    $iterm connect $old
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
}
foreach old [lsort -unique [lmap entry $moved { lindex $entry 1 }]] {
    if {[llength [$old getITerms]] > 1} continue
    odb::dbInst_destroy [[$old getFirstOutput] getInst]
    odb::dbNet_destroy $old
}
dict for {key net} $feed_trunks {
    if {[llength [$net getITerms]] > 1} continue
    odb::dbInst_destroy [[$net getFirstOutput] getInst]
    odb::dbNet_destroy $net
    dict unset feed_trunks $key
}
estimate_parasitics -placement
set means [group_latencies $groups]
puts [format "late gates: %d tried on earlier feeds, %d kept, latest tap %.3f ns" [llength $moved] $kept $latest_tap]

set pad_cell sky130_fd_sc_hd__clkbuf_8
set pad_delay 0.3
set pad_index 0
set target [tcl::mathfunc::max {*}[dict values $means]]
puts "[llength $tap_roots] tap roots, [llength [concat {*}[dict values $groups]]] sinks in groups"
# Tap roots come first, because padding one delays the gates below it too.
set phases [list taps $tap_roots gates [lmap iterm [dict keys $gates] { $iterm getInst }]]
foreach {phase members} $phases {
    for {set pass 1} {$pass <= 3} {incr pass} {
        set sorted [lsort -real [dict values $means]]
        set early [dict create]
        foreach inst $members {
            set latest [lmap member [concat [list $inst] [dict get $below $inst]] {
                if {![dict exists $means $member]} continue
                dict get $means $member
            }]
            if {![llength $latest]} continue
            set latest [tcl::mathfunc::max {*}$latest]
            if {$target - $latest > $pad_delay / 2} { dict set early $inst $latest }
        }
        puts [format "balance %s pass %d: %d groups from %.3f to %.3f ns, target %.3f, buffer delay %.3f, %d early" $phase $pass \
            [dict size $means] [lindex $sorted 0] [lindex $sorted end] $target $pad_delay [dict size $early]]
        if {![dict size $early]} break
        dict for {inst mean} $early {
            set input [clock_input $inst]
            set feed [$input getNet]
            lassign [$inst getLocation] x y
            $input disconnect
            set count [expr {max(1, int(round(($target - $mean) / $pad_delay)))}]
            for {set index 0} {$index < $count} {incr index} {
                set feed [add_buffer $pad_cell clk_pad_$pad_index [expr {$x / $micron}] [expr {$y / $micron}] $feed]
                incr pad_index
            }
            $input connect $feed
            dict set early $inst $count
        }
        estimate_parasitics -placement
        set before $means
        set means [group_latencies $groups]
        set shifts [lsort -real [dict values [dict map {inst count} [dict filter $early script {inst count} { dict exists $means $inst }] {
            expr {([dict get $means $inst] - [dict get $before $inst]) / $count}
        }]]]
        set pad_delay [lindex $shifts [expr {[llength $shifts] / 2}]]
    }
}
puts "balance buffers: $pad_index"

# SRAM clock pins on buffers of their own
# A pin hung on a register leaf 120 to 480 um away made that leaf, and the
# registers on it, the latest of the tree: 0.3 to 0.4 ns after the median
# at the slow corner in run R4. Each pin gets a buffer of its own, fed from
# the leaf buffer's input net and placed halfway between the leaf buffer and
# the pin, so that neither net carries the whole distance (placed beside the
# leaf buffer, the farthest pin came 0.43 ns after the median). The leaf trim
# below brings it to the median like any other leaf.
set sram_index 0
foreach iterm $sram_pins {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    lassign [$leaf getLocation] leaf_x leaf_y
    lassign [$iterm getAvgXY] - pin_x pin_y
    set x [expr {($leaf_x + $pin_x) / 2}]
    set y [expr {($leaf_y + $pin_y) / 2}]
    set own [add_buffer $trunk_cell clk_sram_$sram_index [expr {$x / $micron}] [expr {$y / $micron}] [[$leaf findITerm A] getNet]]
    $iterm disconnect
    $iterm connect $own
    incr sram_index
}
puts "SRAM clock pins on their own buffers: $sram_index"

# Leaf trim
# Groups are balanced by their mean, but the leaves of a group still differ:
# in run R4, 98% of the sinks lay within 0.42 ns at the slow corner, while
# the earliest leaves came 0.5 ns before the median and the latest 0.4 ns
# after it. A leaf whose sinks come early by more than trim_tolerance gets
# pad buffers in front of it; a late leaf buffer becomes the strongest one,
# or gives the farther half of its loads to a copy of itself.
set trim_tolerance 0.1
set trim_cell sky130_fd_sc_hd__clkbuf_4
set trim_delay 0.2
# A leaf is any cell that drives a sink; its sinks are all those below it,
# through the clock buffers and gates that it also drives, since padding it
# delays them all. Leaves are taken from the largest down, and once one is
# padded, the cells below it wait for the next pass.
proc leaf_latencies {} {
    set latency [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set latency [sta::sta_to_db_pin $pin] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set leaves [dict create]
    dict for {iterm value} $latency {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver ne "NULL"} { dict set leaves [$driver getInst] 1 }
    }
    set result [dict create]
    foreach leaf [dict keys $leaves] {
        set values {}
        set below {}
        set nets [list [[clock_output $leaf] getNet]]
        while {[llength $nets]} {
            set net [lindex $nets 0]
            set nets [lrange $nets 1 end]
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} continue
                if {[dict exists $latency $load]} {
                    lappend values [dict get $latency $load]
                } else {
                    set output [clock_output [$load getInst]]
                    if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                        lappend below [$load getInst]
                        lappend nets [$output getNet]
                    }
                }
            }
        }
        if {[llength $values]} { dict set result $leaf [list $values $below] }
    }
    return $result
}
proc clock_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
set trim_index 0
for {set pass 1} {$pass <= 5} {incr pass} {
    estimate_parasitics -placement
    set leaves [leaf_latencies]
    set latency [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        dict set latency [sta::sta_to_db_pin $pin] [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    set all [lsort -real [dict values $latency]]
    set median [lindex $all [expr {[llength $all] / 2}]]
    set padded [dict create]
    set upsized 0
    set late {}
    set waiting [dict create]
    set order [lsort -integer -decreasing -index 1 [lmap leaf [dict keys $leaves] { list $leaf [llength [lindex [dict get $leaves $leaf] 0]] }]]
    foreach entry $order {
        set leaf [lindex $entry 0]
        if {[dict exists $waiting $leaf]} continue
        lassign [dict get $leaves $leaf] values below
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set master [[$leaf getMaster] getName]
        if {$low < $median - $trim_tolerance} {
            set count [expr {int(round(($median - $mean) / $trim_delay))}]
            while {$count > 0 && $high + $count * $trim_delay > $median + $trim_tolerance + $trim_delay / 2} { incr count -1 }
            set input [clock_input $leaf]
            if {$count < 1 || $input eq "NULL"} continue
            set feed [$input getNet]
            lassign [$leaf getLocation] x y
            $input disconnect
            for {set index 0} {$index < $count} {incr index} {
                set feed [add_buffer $trim_cell clk_trim_$trim_index [expr {$x / $micron}] [expr {$y / $micron}] $feed]
                incr trim_index
            }
            $input connect $feed
            dict set padded $leaf [list $mean $count]
            foreach inst $below { dict set waiting $inst 1 }
        } elseif {$high > $median + $trim_tolerance} {
            if {[string match sky130_fd_sc_hd__clkbuf_* $master] && $master ne $trunk_cell} {
                $leaf swapMaster [[ord::get_db] findMaster $trunk_cell]
                incr upsized
                continue
            }
            lappend late [$leaf getName]
        }
    }
    puts [format "leaf trim pass %d: %d sinks from %.3f to %.3f ns, median %.3f, pad delay %.3f, %d leaves padded, %d upsized, %d late: %s" \
        $pass [llength $all] [lindex $all 0] [lindex $all end] $median $trim_delay [dict size $padded] $upsized [llength $late] [lrange $late 0 9]]
    if {![dict size $padded] && !$upsized} break
    # Each pad is worth what a pad added in this pass.
    if {[dict size $padded]} {
        estimate_parasitics -placement
        set after [leaf_latencies]
        set shifts {}
        dict for {leaf entry} $padded {
            lassign $entry mean count
            if {![dict exists $after $leaf]} continue
            set values [lindex [dict get $after $leaf] 0]
            lappend shifts [expr {([tcl::mathop::+ {*}$values] / [llength $values] - $mean) / $count}]
        }
        if {[llength $shifts]} {
            set shifts [lsort -real $shifts]
            set trim_delay [expr {max(0.05, [lindex $shifts [expr {[llength $shifts] / 2}]])}]
        }
    }
}
puts "leaf trim buffers: $trim_index"

# Balance on the global route
# Placement estimates leave out the detours that the router takes where the
# logic is dense: on a global route of r28's placement the groups of the
# queue-register quadrant came 0.3 to 0.45 ns later than estimated, the
# others 0.2 to 0.3 ns. The tree is routed once here with the route
# stage's settings, and each group is brought towards the median group on
# that route, by pads in front of an early one and by taking pads away from
# a late one, so that the mean insertion stays where it was.
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}
routing_adjustments
global_route -congestion_iterations 20 -allow_congestion
# The incremental route legalises the cells it finds out of place, and the
# builder's leaf buffers in the burst column can stand there only in its
# region's group.
join_regions

# Leaf edges that the route makes slow are split once more: a leaf in the
# burst column, 135 ps at ss in the estimate, came to 142 ps at tt on the
# global route of r28's placement.
estimate_parasitics -global_routing
set split_before $split_index
global_route -start_incremental
split_slow_leaves
global_route -end_incremental -congestion_iterations 20 -allow_congestion
puts "leaf buffers split for slew on the global route: [expr {$split_index - $split_before}]"

estimate_parasitics -global_routing
set means [group_latencies $groups]
set sorted [lsort -real [dict values $means]]
set target [lindex $sorted [expr {[llength $sorted] / 2}]]
join_regions
global_route -start_incremental
set added 0
set dropped 0
dict for {inst mean} $means {
    set count [expr {int(round(($target - $mean) / $pad_delay))}]
    set input [clock_input $inst]
    if {$count > 0} {
        set feed [$input getNet]
        lassign [$inst getLocation] x y
        $input disconnect
        for {set index 0} {$index < $count} {incr index} {
            set feed [add_buffer $pad_cell clk_pad_$pad_index [expr {$x / $micron}] [expr {$y / $micron}] $feed]
            incr pad_index
            incr added
        }
        $input connect $feed
    }
    # A pad goes only where it drives the group's root alone.
    while {$count < 0} {
        set net [$input getNet]
        set pad [[$net getFirstOutput] getInst]
        if {![string match clk_pad_* [$pad getName]] || [llength [$net getITerms]] != 2} break
        set feed [[$pad findITerm A] getNet]
        $input disconnect
        odb::dbInst_destroy $pad
        odb::dbNet_destroy $net
        $input connect $feed
        incr count
        incr dropped
    }
}
global_route -end_incremental -congestion_iterations 20 -allow_congestion
estimate_parasitics -global_routing
set after [lsort -real [dict values [group_latencies $groups]]]
puts [format "balance on the global route: groups from %.3f to %.3f ns, median %.3f; %d pads added, %d taken away; now from %.3f to %.3f ns" \
    [lindex $sorted 0] [lindex $sorted end] $target $added $dropped [lindex $after 0] [lindex $after end]]
report_clock_latency -clock clk

estimate_parasitics -placement
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -clock clk
global_connect
write_db $build/4_1_cts.odb
