# Floorplan and scan targets on a placed database: DATABASE=FILE openroad -exit scripts/check_floorplan.tcl

set repo [file normalize [file join [file dirname [info script]] ..]]
source $repo/flow/settings.tcl
read_db $::env(DATABASE)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }

proc result {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc distance {from to} {
    lassign [center $from] x0 y0
    lassign [center $to] x1 y1
    return [um [expr {hypot($x1 - $x0, $y1 - $y0)}]]
}

# Targets of the specification
set target_utilization 0.45
set utilization_tolerance 0.03
set target_aspect 1.5
set aspect_tolerance 0.005
set driver_distance 30.0
set capture_limit 50.0
set min_pin_pitch 5.0

# Flow settings
result [expr {$utilization == $target_utilization}] "flow sizes the core for [expr {100 * $utilization}]% utilization"
result [expr {$aspect_ratio == $target_aspect}] "flow sets a die aspect of $aspect_ratio"
result [expr {$signal_layers eq {met1 met4}}] "signals route on [join $signal_layers { to }]"
result [expr {[lindex $clock_layers 1] eq "met4"}] "clocks route no higher than [lindex $clock_layers 1]"
result [expr {$grid_layers eq {met4 met5}}] "power straps on [join $grid_layers { and }]"
result [expr {$channel_min >= 60 && $channel_max <= 80}] "macro channels of $channel_min to $channel_max um"
result [expr {$capture_distance <= $capture_limit}] "capture registers planned within $capture_distance um"
result [expr {$chains_core == 11 && $chains_fabric == 1}] "$chains_core chains on clk and $chains_fabric on hclk"

# Die and utilization
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
result [expr {abs($aspect - $target_aspect) <= $aspect_tolerance * $target_aspect}] [format "die %.1f x %.1f um, aspect %.4f" [um [$die dx]] [um [$die dy]] $aspect]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER} || [string match *fill* [$master getName]] || [string match *decap* [$master getName]]} continue
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
}
set measured [expr {$used / ([$core dx] * double([$core dy]))}]
result [expr {abs($measured - $target_utilization) <= $utilization_tolerance}] \
    [format "utilization %.1f%% (cells, taps and macros over the core, target %.0f +- %.0f points)" [expr {100 * $measured}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]

# Macros
set ring {}
set cache {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {$name eq "sky130_sram_2kbyte_1rw1r_32x512_8"} {
        if {[regexp {g_bank\\?\[(\d+)\\?\]\.g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank lane]} { dict set ring $bank $lane $inst }
    } elseif {$name eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        lappend cache $inst
    }
}
result [expr {[dict size $ring] == 2 && [llength [dict values [dict get $ring 0]]] == 4 && [llength [dict values [dict get $ring 1]]] == 4}] "ring of 2 banks x 4 lanes"
result [expr {[llength $cache] == 1}] "one descriptor cache"
set cache [lindex $cache 0]

foreach bank {0 1} {
    foreach lane {0 1 2 3} {
        set inst [dict get $ring $bank $lane]
        result [expr {[$inst getOrient] eq "R0"}] "ring bank $bank lane $lane is R0 ([$inst getOrient])"
    }
}
result [expr {[$cache getOrient] eq "R180"}] "descriptor cache is R180 (S) ([$cache getOrient])"

# Arrangement: bank 0 west of bank 1, lanes upward, ring east of the cache
foreach lane {0 1 2 3} {
    set west [[dict get $ring 0 $lane] getBBox]
    set east [[dict get $ring 1 $lane] getBBox]
    set gap [um [expr {[$east xMin] - [$west xMax]}]]
    result [expr {$gap >= $channel_min && $gap <= $channel_max}] [format "lane %d column channel %.1f um" $lane $gap]
    if {$lane < 3} {
        foreach bank {0 1} {
            set lower [[dict get $ring $bank $lane] getBBox]
            set upper [[dict get $ring $bank [expr {$lane + 1}]] getBBox]
            set gap [um [expr {[$upper yMin] - [$lower yMax]}]]
            result [expr {$gap >= $channel_min && $gap <= $channel_max}] [format "bank %d row channel above lane %d %.1f um" $bank $lane $gap]
        }
    }
}
result [expr {[[$cache getBBox] xMax] < [[[dict get $ring 0 0] getBBox] xMin]}] "descriptor cache west of the ring"

# Each macro side that has pins keeps a channel to the core edge, or the
# macro sits on the edge.
foreach inst [concat [dict values [dict get $ring 0]] [dict values [dict get $ring 1]] $cache] {
    set box [$inst getBBox]
    foreach {side gap} [list west [expr {[$box xMin] - [$core xMin]}] east [expr {[$core xMax] - [$box xMax]}] \
                             south [expr {[$box yMin] - [$core yMin]}] north [expr {[$core yMax] - [$box yMax]}]] {
        set gap [um $gap]
        result [expr {$gap == 0 || $gap >= $channel_min}] [format "[$inst getName] %s edge %.1f um from the core" $side $gap]
    }
    set top [um [$box yMax]]
    set offset [expr {fmod($top - $macro_top_offset + 1e-6, $macro_top_pitch)}]
    result [expr {$offset < 0.01}] [format "[$inst getName] top edge %.2f um on the routable offset" $top]
}

# Keep-outs
# A hard blockage covers each macro's halo, no row enters it, and no cell
# centre lies inside it.
set halos {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [expr {round($macro_halo * $dbu)}]
    set covered 0
    foreach blockage [$block getBlockages] {
        set area [$blockage getBBox]
        if {![$blockage isSoft] && [$area xMin] <= [$box xMin] - $halo && [$area yMin] <= [$box yMin] - $halo
            && [$area xMax] >= [$box xMax] + $halo && [$area yMax] >= [$box yMax] + $halo} { set covered 1 }
    }
    result $covered "[$inst getName] has a $macro_halo um keep-out"
    lappend halos [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set rows_inside 0
foreach row [$block getRows] {
    set area [$row getBBox]
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {[$area xMin] < $x1 && [$area xMax] > $x0 && [$area yMin] < $y1 && [$area yMax] > $y0} { incr rows_inside }
    }
}
result [expr {$rows_inside == 0}] "no row inside a keep-out ($rows_inside)"
# Cells count once legalized onto a row (the global placer's own buffers
# may still sit in a halo before that), and fixed cells always.
set legalized [expr {[info exists ::env(LEGALIZED)] && $::env(LEGALIZED)}]
set row_origins {}
foreach row [$block getRows] { dict set row_origins [lindex [$row getOrigin] 1] 1 }
set cells_inside 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    lassign [$inst getLocation] x y
    # A global placement's cells are not legalised yet, even where one
    # lands on a row by chance (an inverter in the cache's halo, in a CI
    # run), so PLACED cells count only in a legalised database.
    if {[$inst getPlacementStatus] eq "PLACED" && (!$legalized || ![dict exists $row_origins $y])} continue
    lassign [center [$inst getBBox]] x y
    foreach halo $halos {
        lassign $halo x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} { incr cells_inside }
    }
}
result [expr {$cells_inside == 0}] "no cell inside a keep-out ($cells_inside)"

# Cells at the macro pins
set far_drivers 0
set drivers 0
set far_captures 0
set captures 0
set worst_driver 0.0
set worst_capture 0.0
foreach macro [concat [dict values [dict get $ring 0]] [dict values [dict get $ring 1]] $cache] {
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set pin [[$iterm getMTerm] getName]
        if {[regexp {^(addr|csb|wmask)} $pin]} {
            set driver [$net getFirstOutput]
            set ok [expr {$driver ne "NULL" && [string match *u_pin_drv* [[$driver getInst] getName]]}]
            if {$ok} {
                set gap [distance [$iterm getBBox] [$driver getBBox]]
                set worst_driver [expr {max($worst_driver, $gap)}]
                set ok [expr {$gap <= $driver_distance}]
            }
            incr drivers
            if {!$ok} { incr far_drivers; puts "      [$macro getName]/$pin driver is missing or too far" }
        } elseif {[string match dout1* $pin]} {
            foreach load [$net getITerms] {
                if {![$load isInputSignal] || [$load getInst] eq $macro} continue
                set gap [distance [$iterm getBBox] [$load getBBox]]
                set worst_capture [expr {max($worst_capture, $gap)}]
                incr captures
                if {$gap > $capture_limit || [[$load getInst] findITerm Q] eq "NULL"} {
                    incr far_captures
                    puts "      [$macro getName]/$pin capture [[$load getInst] getName] at [format %.1f $gap] um"
                }
            }
        }
    }
}
result [expr {$drivers > 0 && $far_drivers == 0}] [format "%d address, select and mask pins each driven by a u_pin_drv cell within %.0f um (worst %.1f)" $drivers $driver_distance $worst_driver]
result [expr {$captures > 0 && $far_captures == 0}] [format "%d read data pins each captured by a register within %.0f um (worst %.1f)" $captures $capture_limit $worst_capture]

# Burst column
# The burst unit's registers sit in its regions: the column between the
# ring and the PHY edge, and the interface strip under the ring, which may
# not reach above the ring's lowest macros.
set column [$block findRegion burst]
set strip [$block findRegion burst_strip]
set outside 0
set in_unit 0
set boxes {}
foreach region [list $column $strip] {
    if {$region ne "NULL"} { lappend boxes {*}[$region getBoundaries] }
}
set ring_east 0
set ring_south [[[dict get $ring 0 0] getBBox] yMin]
foreach lane {0 1 2 3} { set ring_east [expr {max($ring_east, [[[dict get $ring 1 $lane] getBBox] xMax])}] }
foreach bank {0 1} { set ring_south [expr {min($ring_south, [[[dict get $ring $bank 0] getBBox] yMin])}] }
proc in_boxes {inst boxes} {
    lassign [center [$inst getBBox]] x y
    foreach box $boxes {
        if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} { return 1 }
    }
    return 0
}
# The unit's output registers (each output to the logic is a register fed by
# another of the unit's registers) stand with the logic, beside their loads:
# a register outside the regions counts as one only if no load of its
# outputs lies in them.
set with_logic 0
foreach inst [$block getInsts] {
    if {![string match u_burst.* [$inst getName]] || [$inst findITerm CLK] eq "NULL" || ![$inst isPlaced]} continue
    incr in_unit
    if {[in_boxes $inst $boxes]} continue
    set loads 0
    set unit_loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {![$other isInputSignal]} continue
            incr loads
            if {[in_boxes [$other getInst] $boxes]} { incr unit_loads }
        }
    }
    if {$loads > 0 && $unit_loads == 0} { incr with_logic } else { incr outside }
}
# No other unit's register stands in the burst regions, save the ring's
# read port registers, which the unit's loader drives.
set foreign 0
set foreign_example ""
foreach inst [$block getInsts] {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
    set name [$inst getName]
    if {[string match u_burst.* $name] || [string match u_ring.* $name] || ![in_boxes $inst $boxes]} continue
    incr foreign
    if {$foreign_example eq ""} { set foreign_example $name }
}
result [expr {$foreign == 0}] "$foreign registers of other units in the burst regions $foreign_example"
if {$column ne "NULL"} {
    set box [lindex [$column getBoundaries] 0]
    result [expr {[$box xMin] > $ring_east && [$box xMax] == [$core xMax]}] [format "burst column from %.1f um to the core's east edge, east of the ring (%.1f um)" [um [$box xMin]] [um $ring_east]]
}
if {$strip ne "NULL"} {
    set box [lindex [$strip getBoundaries] 0]
    result [expr {[$box yMax] <= $ring_south}] [format "burst interface strip up to y = %.1f um, under the ring's south edge (%.1f um)" [um [$box yMax]] [um $ring_south]]
}
result [expr {$column ne "NULL" && $in_unit > 0 && $outside == 0}] "$in_unit burst unit registers, $with_logic of them output registers with the logic, $outside others outside the burst regions"
# Routing passage: no row between the strip's top and the lowest macros'
# halo over the strip's width.
if {$strip ne "NULL"} {
    set box [lindex [$strip getBoundaries] 0]
    set halo [expr {round(5 * [$block getDbUnitsPerMicron])}]
    set rows 0
    foreach row [$block getRows] {
        set area [$row getBBox]
        if {[$area yMin] >= [$box yMax] && [$area yMax] <= $ring_south - $halo && [$area xMin] < [$box xMax] && [$area xMax] > [$box xMin]} { incr rows }
    }
    result [expr {[$box yMax] < $ring_south - $halo && $rows == 0}] [format "routing passage from the strip's top (%.1f um) to the macros' halo (%.1f um), %d rows over the strip's width" [um [$box yMax]] [um [expr {$ring_south - $halo}]] $rows]
}

# Pins
proc edge_of {bterm} {
    set die [[ord::get_db_block] getDieArea]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
set sides {alloc_* west axi_* north phy_* east ahb_* south scan_* south clk south hclk south rst_n south hresetn south}
set misplaced 0
set high 0
set positions {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set want ""
    foreach {pattern side} $sides {
        if {[string match $pattern $name]} { set want $side; break }
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} { incr misplaced; puts "      $name has no pin"; continue }
    set edge [edge_of $bterm]
    if {$edge ne $want} { incr misplaced; puts "      $name on $edge, wanted $want" }
    foreach box [[lindex $pins 0] getBoxes] {
        if {[[$box getTechLayer] getRoutingLevel] > 4} { incr high }
    }
    lassign [center [[lindex $pins 0] getBBox]] x y
    dict lappend positions $edge [expr {$edge in {north south} ? $x : $y}]
}
result [expr {$misplaced == 0}] "pins by edge: alloc_* west, axi_* north, phy_* east, ahb_*, scan_* and clocks south"
result [expr {$high == 0}] "signal pins on met4 or lower"
dict for {edge places} $positions {
    set places [lsort -real $places]
    set pitch 1e9
    for {set i 1} {$i < [llength $places]} {incr i} {
        set pitch [expr {min($pitch, [lindex $places $i] - [lindex $places [expr {$i - 1}]])}]
    }
    result [expr {[um $pitch] >= $min_pin_pitch}] [format "%s edge pin pitch %.2f um" $edge [um $pitch]]
}

# Power grid layers
# Straps and rails are the long shapes; via stacks leave short pads between.
set layers {}
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && max([$box getDX], [$box getDY]) > 20 * $dbu} { dict set layers [[$box getTechLayer] getName] 1 }
        }
    }
}
result [expr {[lsort [dict keys $layers]] eq {met1 met4 met5}}] "supply straps on met4 and met5 over met1 rails ([lsort [dict keys $layers]])"

# Signal routing, once routed
set top 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    set decoder [odb::dbWireDecoder]
    $decoder begin [$net getWire]
    while {[$decoder next] != $::odb::dbWireDecoder_END_DECODE} {
        set layer [$decoder getLayer]
        if {$layer ne "NULL"} { set top [expr {max($top, [$layer getRoutingLevel])}] }
    }
}
result [expr {$top <= 4}] "signal wires no higher than met4 (routing level $top, 0 if unrouted)"

# Scan chains
# Each chain is traced from its scan_in through the scan inputs.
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

set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} { incr scan_flops }
}
set plain 0
foreach inst [$block getInsts] {
    if {[regexp {__e?df} [[$inst getMaster] getName]]} { incr plain }
}
result [expr {$plain == 0}] "every register is a scan flop ($plain plain)"

# Repair puts buffers on scan nets (at the ports, and on long hops), so the
# trace passes through buffers and delay cells.
proc is_buffer {inst} {
    return [regexp {__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} [[$inst getMaster] getName]]
}

proc next_register {net} {
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} { return $inst }
            if {[is_buffer $inst]} { lappend pending [[$inst findITerm X] getNet] }
        }
    }
    return ""
}

proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} { return "" }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return ""
}

# A chain reaches its scan_out through buffers and one and2 whose other
# input is scan_mode, which holds the port low in functional mode.
proc source_register {net} {
    set gated 0
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} { return "" }
        set inst [$driver getInst]
        if {[$inst findITerm SCD] ne "NULL"} { return [expr {$gated ? $inst : ""}] }
        if {[string match *__and2_* [[$inst getMaster] getName]] && !$gated
            && [source_port [[$inst findITerm B] getNet]] eq "scan_mode"} {
            set gated 1
        } elseif {![is_buffer $inst]} {
            return ""
        }
        set net [[$inst findITerm A] getNet]
    }
    return ""
}

set chained 0
set counts {clk 0 hclk 0}
for {set index 0} {$index < $chains_core + $chains_fabric} {incr index} {
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    set net [$scan_in getNet]
    set roots {}
    set length 0
    set last ""
    while {$net ne "NULL"} {
        set next [next_register $net]
        if {$next eq ""} break
        set clock [$next findITerm CLK]
        if {$clock eq "NULL"} { set clock [$next findITerm CLK_N] }
        dict set roots [clock_root $clock] 1
        incr length
        set last $next
        set net [[$next findITerm Q] getNet]
        if {$length > 100000} break
    }
    set ends [expr {$last ne "" && [source_register [$scan_out getNet]] eq $last}]
    set pure [expr {[dict size $roots] == 1}]
    set root [lindex [dict keys $roots] 0]
    if {$pure && [dict exists $counts $root]} { dict incr counts $root }
    result [expr {$length > 0 && $ends && $pure}] "chain $index: $length registers on [join [dict keys $roots] {, }], ends at scan_out\[$index\] through the scan_mode gate"
    if {$last ne ""} {
        result [expr {![string match *meta_q* [$last getName]]}] "chain $index does not end on a synchronizer's first stage"
    }
    incr chained $length
}
result [expr {[dict get $counts clk] == $chains_core && [dict get $counts hclk] == $chains_fabric}] "chains by clock: $counts"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops in chains"

if {$failures} {
    puts "$failures floorplan checks failed"
    exit 1
}
puts "Floorplan checks passed"
