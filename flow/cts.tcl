# Clock tree on clk and hclk, SRAM clock pins balanced with the registers

source [file join [file dirname [info script]] load.tcl]

# The tree is built against the slow corner alone. With both corners loaded
# the builder finds no layout for its dummy loads (CTS-0118), and the repair
# stage times both.
load_stage 3_place.odb slow
set block [ord::get_db_block]

# SRAM clock pins off the tree
# The builder gives macros a tree of their own and then delays the registers
# to match it. We build the register tree alone and hang each SRAM pin on it
# afterwards.
set sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![regexp {^clk[0-9]$} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
        lappend sram_clock_pins $iterm
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $sram_clock_pins]"

# Tree
estimate_parasitics -placement
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable
set_propagated_clock [all_clocks]

# Trunk from the clock pin
# The port is driven by a buf_2 at the south edge and the roots stand near
# the middle of the die, so a buffer at the pin and one halfway keep the
# edge within the slew limit. The builder skips a net that already has a
# clock buffer, so the trunk is added once the tree stands, and it delays
# every sink alike.
proc add_buffer {block master name net_name x y input} {
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $net
    return $net
}

set port_net [$block findNet clk]
set roots [$port_net getITerms]
set root_x 0.0
set root_y 0.0
foreach iterm $roots {
    lassign [$iterm getAvgXY] - x y
    set root_x [expr {$root_x + $x / [llength $roots]}]
    set root_y [expr {$root_y + $y / [llength $roots]}]
}
set pin_box [[$block findBTerm clk] getBBox]
set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
set pin_net [add_buffer $block sky130_fd_sc_hd__clkbuf_16 clkbuf_pin_clk clknet_pin_clk $pin_x $pin_y $port_net]
set trunk_net [add_buffer $block sky130_fd_sc_hd__clkbuf_16 clkbuf_trunk_clk clknet_trunk_clk \
    [expr {($pin_x + $root_x) / 2}] [expr {($pin_y + $root_y) / 2}] $pin_net]
foreach iterm $roots {
    $iterm disconnect
    $iterm connect $trunk_net
}

# SRAM clock pins onto the register tree
# Each pin gets a buffer of its own beside it, fed from the net that feeds
# the nearest leaf buffer of the register tree, so that the pin sees the
# same number of stages as the registers around it.
proc drives_gate {net} {
    foreach iterm [$net getITerms] {
        if {[string match *dlclkp* [[[$iterm getInst] getMaster] getName]]} { return 1 }
    }
    return 0
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]]} continue
    set output [[$inst findITerm X] getNet]
    if {[drives_gate $output]} continue
    lassign [$inst getLocation] x y
    lappend leaves [list $inst $x $y]
}

set index 0
foreach iterm $sram_clock_pins {
    lassign [$iterm getAvgXY] - x y
    set best ""
    foreach leaf $leaves {
        lassign $leaf inst leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $inst $distance] }
    }
    set feed [[[lindex $best 0] findITerm A] getNet]
    set net [add_buffer $block sky130_fd_sc_hd__clkbuf_8 clkbuf_sram_$index clknet_sram_$index $x $y $feed]
    $iterm connect $net
    puts [format "%s/%s from %s, next to %s" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
        [$feed getName] [[lindex $best 0] getName]]
    incr index
}

# Leaf balancing
# The builder leaves the registers in the middle of the die up to 1 ns ahead
# of those in the ring and burst columns at the slow corner. We hold every
# leaf net (the net into registers or SRAM pins) to a target near the latest
# one. Each pass puts one more clkbuf_4 in front of the driver of every leaf
# that is early by more than half the delay that such a buffer added in the
# pass before. Clock buffers scale across corners as the tree does, so the
# fast corner stays balanced too. Where a net feeds buffers as well as
# registers, the registers first get a buffer of their own, so that every
# register hangs on a leaf net.
proc feeds_tree {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set master [[[$iterm getInst] getMaster] getName]
        if {[string match *dlclkp* $master] || [string match sky130_fd_sc_hd__clkbuf_* $master]} { return 1 }
    }
    return 0
}

proc leaf_latencies {} {
    set sum [dict create]
    set count [dict create]
    foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
        set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        set latency [expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
        dict incr count $inst
        dict set sum $inst [expr {[dict exists $sum $inst] ? [dict get $sum $inst] + $latency : $latency}]
    }
    return [dict map {inst total} $sum { expr {$total / [dict get $count $inst]} }]
}

set balance_index 0
set mixed [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[$net getFirstOutput] ne "NULL"} { dict lappend mixed $net [sta::sta_to_db_pin $pin] }
}
dict for {net sinks} $mixed {
    if {![feeds_tree $net]} continue
    set x 0.0
    set y 0.0
    foreach iterm $sinks {
        lassign [$iterm getAvgXY] - sink_x sink_y
        set x [expr {$x + $sink_x / [llength $sinks]}]
        set y [expr {$y + $sink_y / [llength $sinks]}]
    }
    foreach iterm $sinks { $iterm disconnect }
    set leaf [add_buffer $block sky130_fd_sc_hd__clkbuf_8 clkbuf_balance_$balance_index clknet_balance_$balance_index $x $y $net]
    foreach iterm $sinks { $iterm connect $leaf }
    incr balance_index
}
puts "registers moved off mixed nets onto $balance_index leaf buffers"

set balance_cell sky130_fd_sc_hd__clkbuf_4
set balance_delay 0.25
estimate_parasitics -placement
set leaves [leaf_latencies]
set sorted [lsort -real [dict values $leaves]]
set target [lindex $sorted [expr {int(0.98 * [llength $sorted])}]]
for {set pass 1} {$pass <= 6} {incr pass} {
    set early [dict keys [dict filter $leaves script {inst latency} { expr {$target - $latency > $balance_delay / 2} }]]
    puts [format "balance pass %d: %d leaf nets from %.3f to %.3f ns, target %.3f, buffer delay %.3f, %d early" $pass \
        [dict size $leaves] [lindex $sorted 0] [lindex $sorted end] $target $balance_delay [llength $early]]
    if {![llength $early]} break
    foreach inst $early {
        set input [$inst findITerm [expr {[string match *dlclkp* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
        set feed [$input getNet]
        lassign [$inst getLocation] x y
        $input disconnect
        $input connect [add_buffer $block $balance_cell clkbuf_balance_$balance_index clknet_balance_$balance_index $x $y $feed]
        incr balance_index
    }
    estimate_parasitics -placement
    set before $leaves
    set leaves [leaf_latencies]
    set sorted [lsort -real [dict values $leaves]]
    set shifts [lsort -real [lmap inst $early { expr {[dict get $leaves $inst] - [dict get $before $inst]} }]]
    set balance_delay [lindex $shifts [expr {[llength $shifts] / 2}]]
}
puts "balance buffers: $balance_index"

estimate_parasitics -placement
repair_clock_nets
detailed_placement
check_placement -verbose

# report_clock_skew would count the clock gates' own pins, which are early
# by design, so the latency report stands in for it here.
report_clock_latency -clock clk
global_connect
write_db $build/4_1_cts.odb
