# Clock trees: a buffered trunk from the clk pin to balanced taps, leaf trees below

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
    [$inst findITerm X] connect $net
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

# Sink map of clk
# Registers and clock gates on the pin's net are split in two at the median
# across the longer side of their spread, again and again, so that every tap
# serves about the same number of sinks and sits the same number of trunk
# stages from the pin. A node buffer stands at the centre of its sinks.
# SRAM clock pins stay off the trunk until the leaves are built.
set tree_fanouts {2 2 4}
set max_segment 1500.0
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
    lappend sinks [list [expr {$x / $micron}] [expr {$y / $micron}] $iterm]
    set gated [gated_net $iterm]
    if {$gated ne "NULL"} { dict set gates $iterm $gated }
}

# Sink weights
# Where sinks are sparse, as along the SRAMs, a leaf tree needs long wires
# and comes out late. A sink counts for more there, so that sparse parts
# get smaller taps.
set density_cell 200.0
set density_reference 60.0
set counts [dict create]
foreach sink $sinks {
    dict incr counts [expr {int([lindex $sink 0] / $density_cell)}],[expr {int([lindex $sink 1] / $density_cell)}]
}
set sinks [lmap sink $sinks {
    set count [dict get $counts [expr {int([lindex $sink 0] / $density_cell)}],[expr {int([lindex $sink 1] / $density_cell)}]]
    lappend sink [expr {max(1.0, $density_reference / $count)}]
}]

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

# Trunk nodes and taps
set taps {}
proc branch {input sinks fanouts name} {
    global trunk_cell taps max_segment
    lassign [centre $sinks] x y
    set net [add_buffer $trunk_cell $name $x $y $input]
    if {[llength $fanouts]} {
        set parts [list $sinks]
        for {set split 1} {$split < [lindex $fanouts 0]} {set split [expr {$split * 2}]} {
            set parts [concat {*}[lmap part $parts { halves $part }]]
        }
        set index 0
        foreach part $parts {
            lassign [centre $part] part_x part_y
            set feed $net
            if {abs($part_x - $x) + abs($part_y - $y) > $max_segment} {
                set feed [add_buffer $trunk_cell ${name}_${index}_wire [expr {($x + $part_x) / 2}] [expr {($y + $part_y) / 2}] $net]
            }
            branch $feed $part [lrange $fanouts 1 end] ${name}_$index
            incr index
        }
        return
    }
    foreach sink $sinks {
        set iterm [lindex $sink 2]
        $iterm disconnect
        $iterm connect $net
    }
    lappend taps $net
}

lassign [pin_centre $block clk] pin_x pin_y
set pin_net [add_buffer $trunk_cell clk_pin $pin_x $pin_y $clock_net]
branch $pin_net $sinks $tree_fanouts clk_h
puts "clk: [llength $sinks] sinks, [llength $taps] taps, [dict size $gates] clock gates, [llength $sram_pins] SRAM clock pins"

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

# The builder puts root buffers of its own (one for registers, one for
# gates) beside each tap buffer. The tap buffer goes, and the root buffers
# take its place on the trunk.
set tap_roots {}
foreach net $taps {
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    set tap [[$net getFirstOutput] getInst]
    set feed [[$tap findITerm A] getNet]
    odb::dbInst_destroy $tap
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $feed
        lappend tap_roots [$iterm getInst]
    }
    odb::dbNet_destroy $net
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
# corner. The limit leaves room for the routed wires.
set leaf_slew 0.22
set split_index 0
set moved_leaves 0
# A sparse leaf (six write-data registers over 440 x 550 um in run R3) needs
# more than one split, so the split repeats on the new edges.
for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set slow_leaves [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        set vertex [lindex [$pin vertices] 0]
        if {max([$vertex slew rise max], [$vertex slew fall max]) * 1e9 <= $leaf_slew} continue
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL" || ![string match sky130_fd_sc_hd__clkbuf_* [[[$driver getInst] getMaster] getName]]} continue
        dict set slow_leaves [$driver getInst] 1
    }
    if {![dict size $slow_leaves]} break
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

estimate_parasitics -placement
join_regions
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_clock_latency -clock clk
global_connect
write_db $build/4_1_cts.odb
