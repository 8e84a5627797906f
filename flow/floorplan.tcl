# Floorplan: die from utilization, macros and pins from the data flow

source [file join [file dirname [info script]] load.tcl]

# Netlist
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach macro $macros { read_lef $macro_views/$macro.lef }
read_libraries
read_verilog $build/1_synth.v
link_design athenry_bpe

set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} { return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}] }
proc dbu {value} { return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}] }

# Area
# Registers count at the size of their scan twins, which replace them in the
# next stage, and taps at one 0.46 um cell per two tap distances of row.
set cell_area 0.0
set macro_area 0.0
set blocked_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set width [um [$master getWidth]]
    set height [um [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
        set blocked_area [expr {$blocked_area + ($width + 2 * $macro_halo) * ($height + 2 * $macro_halo)}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set tap_share [expr {0.46 / (2 * $tap_distance)}]
set core_area [expr {($cell_area + $macro_area - $tap_share * $blocked_area) / ($utilization - $tap_share)}]
puts [format "Area: cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" $cell_area $macro_area $core_area [expr {100 * $utilization}]]

# Burst unit
# Synthesis is flat, so the unit is found from its registers: every
# combinational cell whose loads are all burst cells or PHY ports belongs to
# it. Its area sizes the column that it gets between the ring and the PHY
# edge.
proc is_register {inst} {
    return [expr {[$inst findITerm Q] ne "NULL" && [$inst findITerm CLK] ne "NULL"}]
}

proc feeds_only {inst members} {
    set feeds 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        foreach bterm [$net getBTerms] {
            if {![string match phy_* [$bterm getName]]} { return 0 }
        }
        foreach load [$net getITerms] {
            if {$load ne $iterm && [$load isInputSignal] && ![dict exists $members [[$load getInst] getName]]} { return 0 }
        }
        set feeds 1
    }
    return $feeds
}

set burst_members {}
foreach inst [$block getInsts] {
    if {[string match u_burst.* [$inst getName]] && [is_register $inst]} { dict set burst_members [$inst getName] $inst }
}
# The ring's read port pin registers, which the burst unit's loader
# drives, go with it. The descriptor cache's SRAM has a read port too, which
# the cache itself drives: up to run R18 its pin registers and the gates
# that feed them matched here as well, and were placed in the burst column
# and strip, 2.9 mm from the SRAM that they drive (R18: setup of
# u_desc_cache.u_sram.read_address_n_q[3] at -1.60 ns on probe x1a, through
# gates at the strip's foot; R16's worst path, into the same registers,
# -1.069 ns).
foreach inst [$block getInsts] {
    if {![string match u_ring.*u_pin_drv_addr1* [$inst getName]] && ![string match u_ring.*u_pin_drv_csb1* [$inst getName]]} continue
    set driver [[[$inst findITerm A] getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_register [$driver getInst]]} { dict set burst_members [[$driver getInst] getName] [$driver getInst] }
}
set grown 1
while {$grown} {
    set grown 0
    foreach inst [$block getInsts] {
        if {[dict exists $burst_members [$inst getName]] || [is_register $inst] || [[$inst getMaster] isBlock]} continue
        if {[feeds_only $inst $burst_members]} {
            dict set burst_members [$inst getName] $inst
            set grown 1
        }
    }
}
set burst_area 0.0
dict for {name inst} $burst_members {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set burst_area [expr {$burst_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Burst unit: %d cells, %.0f um2" [dict size $burst_members] $burst_area]

# Die
# The die is aspect_ratio times as wide as it is tall; with a margin m all
# round, (aspect H + (aspect - 1) 2m) H is the core area.
foreach lib [$db getLibs] {
    if {[$lib findSite unithd] ne "NULL"} { set site [$lib findSite unithd] }
}
set site_width [um [$site getWidth]]
set row_height [um [$site getHeight]]
set grow [expr {($aspect_ratio - 1) * 2 * $core_margin}]
set core_height [expr {(-$grow + sqrt($grow * $grow + 4 * $aspect_ratio * $core_area)) / (2 * $aspect_ratio)}]
set core_height [expr {round($core_height / $row_height) * $row_height}]
set die_height [expr {$core_height + 2 * $core_margin}]
# The outline is capped at the specification's die area; above it the
# utilization rises instead.
if {$aspect_ratio * $die_height * $die_height > $die_area_max} {
    set die_height [expr {sqrt($die_area_max / $aspect_ratio)}]
    set core_height [expr {floor(($die_height - 2 * $core_margin) / $row_height) * $row_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]
    puts [format "Die capped at %.0f um2" $die_area_max]
}
set die_width [expr {floor($aspect_ratio * $die_height / $site_width) * $site_width}]
initialize_floorplan -site unithd \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/make_tracks.tcl

set core [$block getCoreArea]
set core_x0 [um [$core xMin]]
set core_y0 [um [$core yMin]]
set core_x1 [um [$core xMax]]
set core_y1 [um [$core yMax]]
set core_width [expr {$core_x1 - $core_x0}]
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um" $die_width $die_height $core_width $core_height]

# Staging ring
# Eight macros in two columns (bank 0 west, bank 1 east) and four rows (lane
# 0 at the bottom), all R0, so that write data and addresses come from the
# realign region to the west and the read port faces the burst column to the
# east. Every side has pins, so every gap is a channel.
set ring_master [$db findMaster sky130_sram_2kbyte_1rw1r_32x512_8]
set ring_width [um [$ring_master getWidth]]
set ring_height [um [$ring_master getHeight]]
set ring {}
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $ring_master} continue
    if {![regexp {g_bank\\?\[(\d+)\\?\]\.g_lane\\?\[(\d+)\\?\]} [$inst getName] -> bank lane]} {
        error "ring macro [$inst getName] has no bank and lane in its name"
    }
    dict set ring $bank $lane $inst
}

# Top edges are snapped down to the routable offset, which widens a channel
# by up to one offset pitch, so the planned channel leaves that room.
set gaps [expr {$core_height - 4 * $ring_height}]
set channel [expr {min($channel_max - $macro_top_pitch, $gaps / 5.0)}]
if {$channel < $channel_min} {
    error [format "four ring rows leave %.1f um channels in a %.1f um core" $channel $core_height]
}

# East of the ring, a channel holds the read-port drivers of bank 1 and then
# the burst unit's column runs up to the PHY edge. The column is sized for
# the unit's cells at the placement density, with room for repair buffers
# and the clock tree.
set burst_width [expr {$burst_growth * $burst_area / ($place_density * $core_height)}]
set burst_x0 [expr {$core_x1 - $burst_width}]
set burst_x0 [expr {$core_x0 + floor(($burst_x0 - $core_x0) / $site_width) * $site_width}]
set ring_x1 [expr {$burst_x0 - $column_channel}]
set ring_x0 [expr {$ring_x1 - 2 * $ring_width - $channel}]
set ring_x0 [expr {$core_x0 + round(($ring_x0 - $core_x0) / $site_width) * $site_width}]

# Each top edge sits at the routable offset just below its row's place,
# counted from the top: channels above the top row and between rows, and the
# rest of the height below the bottom row for the register bridge.
set row_top [expr {$core_y1 - $channel}]
for {set lane 3} {$lane >= 0} {incr lane -1} {
    set top [expr {floor(($row_top - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    foreach bank {0 1} {
        set inst [dict get $ring $bank $lane]
        set x [expr {$ring_x0 + $bank * ($ring_width + $channel)}]
        set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
        $inst setOrient R0
        $inst setLocation [dbu $x] [dbu [expr {$top - $ring_height}]]
        $inst setPlacementStatus FIRM
    }
    set row_top [expr {$top - $ring_height - $channel}]
}
set bottom [expr {$row_top + $channel - $core_y0}]
if {$bottom < $channel_min} {
    error [format "the bottom ring row is %.1f um from the core edge" $bottom]
}

# Descriptor cache
# Turned to S, its fill port (data on top, address on the right) faces the
# AXI pins and its read port (data below, address on the left) faces the
# scheduler. It sits under the north edge, one channel in from the west
# edge, which takes the read address; the AXI pins run from its east side to
# the ring, at least pin_pitch_min apart. Midway across the logic, with the
# pins over it, the read data's nets crossed the macro to their registers,
# and with the pins east of it only, the pins stood 2.76 um apart (run R8's
# probes).
set cache_master [$db findMaster sky130_sram_1kbyte_1rw1r_32x256_8]
set cache_width [um [$cache_master getWidth]]
set cache_height [um [$cache_master getHeight]]
foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $cache_master} continue
    set x [expr {$core_x0 + $channel}]
    set x [expr {$core_x0 + round(($x - $core_x0) / $site_width) * $site_width}]
    set top [expr {floor(($core_y1 - $channel - $macro_top_offset) / $macro_top_pitch) * $macro_top_pitch + $macro_top_offset}]
    $inst setOrient R180
    $inst setLocation [dbu $x] [dbu [expr {$top - $cache_height}]]
    $inst setPlacementStatus FIRM
    set cache $inst
}

# Flush macros
# A row between a macro and the core edge that is under the tap distance
# would get no tap, so such a macro moves onto the edge.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set shift_x 0
    set shift_y 0
    set west [expr {[um [$box xMin]] - $core_x0}]
    set east [expr {$core_x1 - [um [$box xMax]]}]
    set south [expr {[um [$box yMin]] - $core_y0}]
    set north [expr {$core_y1 - [um [$box yMax]]}]
    if {$west > 0 && $west < $tap_distance + $macro_halo} { set shift_x [expr {-$west}] }
    if {$east > 0 && $east < $tap_distance + $macro_halo} { set shift_x $east }
    if {$south > 0 && $south < $tap_distance + $macro_halo} { set shift_y [expr {-$south}] }
    if {$north > 0 && $north < $tap_distance + $macro_halo} { set shift_y $north }
    if {$shift_x != 0 || $shift_y != 0} {
        lassign [$inst getLocation] x y
        $inst setLocation [expr {$x + [dbu $shift_x]}] [expr {$y + [dbu $shift_y]}]
        puts "Macro [$inst getName] moved onto the core edge"
    }
}

# Keep-outs
# Rows are cut around each macro at the halo, and a hard blockage over the
# halo keeps the global placer out as well.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set halo [dbu $macro_halo]
    odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Taps
tapcell -distance $tap_distance -tapcell_master sky130_fd_sc_hd__tapvpwrvgnd_1 \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Cells at the macro pins
# Each address, select and mask pin has its own clkinv_16, each write data pin
# its data register and each read data pin its capture register. All go to
# the nearest free sites just outside the halo, facing the pin, and stay
# there. Each gets the room of the widest cell that repair could swap in (for
# a register, of its scan twin). A dont_touch would stop the placer's
# buffering (RSZ-3006) and the clock tree.
proc occupy {inst master} {
    global occupied
    lassign [$inst getLocation] x y
    dict lappend occupied $y [list $x [expr {$x + [$master getWidth]}]]
}

proc is_free {y x0 x1} {
    global occupied
    if {![dict exists $occupied $y]} { return 1 }
    foreach span [dict get $occupied $y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} { return 0 }
    }
    return 1
}

proc place_near {inst master x y} {
    set width [$master getWidth]
    set target_x [dbu $x]
    set target_y [dbu $y]
    set best {}
    foreach row [[ord::get_db_block] getRows] {
        lassign [$row getOrigin] row_x row_y
        set dy [expr {abs($row_y - $target_y)}]
        if {$dy > [dbu 40]} continue
        set site [[$row getSite] getWidth]
        set row_end [expr {$row_x + [$row getSiteCount] * $site}]
        set start [expr {$row_x + round(($target_x - $row_x) / double($site)) * $site}]
        for {set step 0} {$step < 200} {incr step} {
            set found 0
            foreach sign {1 -1} {
                set x0 [expr {$start + $sign * $step * $site}]
                if {$x0 < $row_x || $x0 + $width > $row_end || ![is_free $row_y $x0 [expr {$x0 + $width}]]} continue
                set cost [expr {$dy + abs($x0 - $target_x)}]
                if {![llength $best] || $cost < [lindex $best 0]} { set best [list $cost $x0 $row_y [$row getOrient]] }
                set found 1
            }
            if {$found} break
        }
    }
    if {![llength $best]} { error "no free site near [$inst getName]" }
    lassign $best cost x0 y0 orient
    $inst setOrient $orient
    $inst setLocation $x0 $y0
    occupy $inst $master
}

proc room {master} {
    set reserve $master
    set family [scan_twin [$master getName]]
    if {$family eq ""} { set family [$master getName] }
    foreach strength {1 2 4 8 16} {
        set variant [[ord::get_db] findMaster [regsub {_\d+$} $family _$strength]]
        if {$variant ne "NULL" && [$variant getWidth] > [$reserve getWidth]} { set reserve $variant }
    }
    return $reserve
}

proc center {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_edge {bterm} {
    set die [[ord::get_db_block] getDieArea]
    return [pin_side $die [[lindex [$bterm getBPins] 0] getBBox]]
}

proc pin_side {box pin} {
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set distances [list \
        [list north [expr {[$box yMax] - $y}]] [list south [expr {$y - [$box yMin]}]] \
        [list east [expr {[$box xMax] - $x}]] [list west [expr {$x - [$box xMin]}]]]
    return [lindex [lsort -real -index 1 $distances] 0 0]
}

# A pin driver fed straight from its register, across the die, had an input
# edge so slow that its pin saw 0.23 ns at the slow corner. A buffer beside
# it gives it a sharp input.
proc add_pre_driver {driver x y} {
    global pre_driver
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $pre_driver]
    set input [$driver findITerm A]
    set source [$input getNet]
    set name [string map {u_pin_drv u_pin_pre} [$driver getName]]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_out]
    $input disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $net
    $input connect $net
    place_near $buffer $master $x $y
    $buffer setPlacementStatus FIRM
}

set occupied {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} { occupy $inst [$inst getMaster] }
}

# Pin drivers go first, since the macro allows them only 40 ps at the pin
# and every um of wire counts. Placed in pin order, the data registers of
# the write port took the rows next to the halo and pushed the drivers of
# wmask0 and addr0 up to 16 um from their pins.
set jobs {}
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    foreach iterm [$macro getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isInputSignal]} {
            set driver [$net getFirstOutput]
            if {$driver eq "NULL"} continue
            set driver_name [[$driver getInst] getName]
            if {![string match *u_pin_drv* $driver_name] && ![string match *write_data_q* $driver_name]} continue
            set cells [list [$driver getInst]]
        } elseif {[string match dout1* [[$iterm getMTerm] getName]]} {
            set cells {}
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[$load getInst] getMaster] ne [$macro getMaster]} {
                    lappend cells [$load getInst]
                }
            }
        } else {
            continue
        }
        set pin [$iterm getBBox]
        set pin_x [um [expr {([$pin xMin] + [$pin xMax]) / 2}]]
        set pin_y [um [expr {([$pin yMin] + [$pin yMax]) / 2}]]
        set side [pin_side $box $pin]
        foreach cell $cells {
            set first [string match *u_pin_drv* [$cell getName]]
            lappend jobs [list [expr {!$first}] $cell $box $side $pin_x $pin_y]
        }
    }
}

set pinned 0
set drivers {}
foreach job [lsort -integer -index 0 $jobs] {
    lassign $job later cell box side pin_x pin_y
    # Pre-drivers beside their drivers, ahead of the data registers
    if {$later && [llength $drivers]} {
        foreach driver $drivers { add_pre_driver {*}$driver }
        set drivers {}
    }
    set reserve [room [$cell getMaster]]
    set width [um [$reserve getWidth]]
    switch $side {
        north { set x [expr {$pin_x - $width / 2}]; set y [expr {[um [$box yMax]] + $macro_halo}] }
        south { set x [expr {$pin_x - $width / 2}]; set y [expr {[um [$box yMin]] - $macro_halo - $row_height}] }
        east  { set x [expr {[um [$box xMax]] + $macro_halo}]; set y [expr {$pin_y - $row_height / 2}] }
        west  { set x [expr {[um [$box xMin]] - $macro_halo - $width}]; set y [expr {$pin_y - $row_height / 2}] }
    }
    place_near $cell $reserve $x $y
    $cell setPlacementStatus FIRM
    lassign [center [$cell getBBox]] cell_x cell_y
    set gap [expr {abs([um $cell_x] - $pin_x) + abs([um $cell_y] - $pin_y)}]
    if {$gap > $capture_distance} { error [format "[$cell getName] lies %.1f um from its macro pin" $gap] }
    if {!$later} { lappend drivers [list $cell [um $cell_x] [um $cell_y]] }
    incr pinned
}
foreach driver $drivers { add_pre_driver {*}$driver }
puts "Placed $pinned cells at macro pins"

# Channel blockages
# Soft blockages over the channels inside the ring keep the global placer
# from filling them, which would block routes at their mouths. Drivers,
# capture registers and repair buffers may still use them.
foreach lane {0 1 2} {
    set lower [[dict get $ring 0 $lane] getBBox]
    set upper [[dict get $ring 0 [expr {$lane + 1}]] getBBox]
    set east [[dict get $ring 1 $lane] getBBox]
    set blockage [odb::dbBlockage_create $block [$lower xMin] [expr {[$lower yMax] + [dbu $macro_halo]}] \
        [$east xMax] [expr {[$upper yMin] - [dbu $macro_halo]}]]
    $blockage setSoft
}
set west [[dict get $ring 0 0] getBBox]
set east [[dict get $ring 1 3] getBBox]
set blockage [odb::dbBlockage_create $block [expr {[$west xMax] + [dbu $macro_halo]}] [$west yMin] \
    [expr {[$east xMin] - [dbu $macro_halo]}] [$east yMax]]
$blockage setSoft

# Burst region
# The unit's cells must stay in the column; other cells may also use it.
set burst_region [odb::dbRegion_create $block burst]
odb::dbBox_create $burst_region [dbu $burst_x0] [dbu $core_y0] [dbu $core_x1] [dbu $core_y1]
set burst_group [odb::dbGroup_create $burst_region burst]
dict for {name inst} $burst_members {
    if {![$inst isFixed]} { $burst_group addInst $inst }
}
puts [format "Burst column %.1f um wide from x = %.1f um, %d cells" [expr {$core_x1 - $burst_x0}] $burst_x0 [llength [$burst_group getInsts]]]

# Logic region
# Every other cell stays west of the ring. The placer cannot use blockages
# together with regions (see the placement stage), so this region keeps the
# logic out of the ring's channels, which the soft blockages did before:
# placed without it, 13,400 cells went into the channels and global routing
# had not finished after 40 minutes.
set logic_x1 [expr {[um [[[dict get $ring 0 0] getBBox] xMin]] - $macro_halo}]
set logic_region [odb::dbRegion_create $block logic]
odb::dbBox_create $logic_region [dbu $core_x0] [dbu $core_y0] [dbu $logic_x1] [dbu $core_y1]
set logic_group [odb::dbGroup_create $logic_region logic]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock] || [dict exists $burst_members [$inst getName]]} continue
    $logic_group addInst $inst
}
puts [format "Logic region up to x = %.1f um, %d cells" $logic_x1 [llength [$logic_group getInsts]]]

# Burst interface strip
# The unit's cells that share a net with the logic (its input registers and
# the cells that drive the logic) go to a strip under the ring, at the foot
# of the column. The nets between the logic and the unit then run under the
# ring, rather than through its row channels, which carry the ring's write
# and read data: with the column alone, 736 nets crossed the ring's middle,
# 180 of them in the channel over lane 0 and 150 over lane 1, and global
# routing overflowed at those channels' west mouths (run R4). The strip is
# as wide as its cells need at the placement density, with the column's
# room for repair: a strip from the logic region to the column let the
# placer spread the interface registers along it, and their nets to the
# column ran diagonally over the lowest macros (run R6). A second box on the
# burst region made the global placer diverge (GPL-0307), so the strip is a
# region of its own.
set strip_x0 $logic_x1
set strip_y1 $core_y1
foreach bank {0 1} {
    set strip_y1 [expr {min($strip_y1, [um [[[dict get $ring $bank 0] getBBox] yMin]] - $macro_halo)}]
}
# The strip stops strip_passage below the lowest macros' halo, and the rows
# between are cut (below), so that nets from the channel under the ring
# reach the channel east of the ring over free rows. Packed up to the halo,
# the strip held the diodes of the link nets at the corner of bank 1 lane 0,
# and every router violation, short and DRC finding of run R16 lay in that
# 50 um square.
set passage_y1 $strip_y1
set strip_y1 [expr {$core_y0 + floor(($strip_y1 - $strip_passage - $core_y0) / $row_height) * $row_height}]
# Cells on a port net stay in the column: the PHY port registers are placed
# at their pins on the east edge. Nets with more loads than strip_fanout
# (clock, resets, scan enables) do not count: through them every register
# shares a net with the logic, and the first strip took 3,455 registers,
# 97,000 um2, and overflowed along its length at global routing.
set strip_fanout 64
set interface {}
foreach inst [$burst_group getInsts] {
    set on_port 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        foreach bterm [$net getBTerms] {
            if {[string match phy_* [$bterm getName]]} { set on_port 1 }
        }
    }
    if {$on_port} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $strip_fanout} continue
        foreach other [$net getITerms] {
            if {[[$other getInst] getGroup] eq $logic_group} { lappend interface $inst; break }
        }
        if {[lindex $interface end] eq $inst} break
    }
}
# Output registers
# Every output of the unit to the logic is a register fed by another of the
# unit's registers, so that the crossing has a cycle of its own. Such a
# register goes to the logic region, beside its loads: in the strip, its
# loads' paths began at the PHY edge and crossed the die (run R16's worst
# path, u_burst.flush_done into the descriptor cache's read address,
# -1.069 ns with six wire buffers on the way).
set outputs {}
foreach inst $interface {
    if {![regexp {__e?s?df} [[$inst getMaster] getName]]} continue
    set loads 0
    set outside 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[llength [$net getBTerms]]} { set outside 1 }
        foreach other [$net getITerms] {
            if {$other eq $iterm || ![$other isInputSignal]} continue
            incr loads
            if {[[$other getInst] getGroup] ne $logic_group} { set outside 1 }
        }
    }
    if {$loads && !$outside} { lappend outputs $inst }
}
foreach inst $outputs {
    $burst_group removeInst $inst
    $logic_group addInst $inst
    set interface [lsearch -all -inline -not -exact $interface $inst]
}
puts "Output registers of the burst unit in the logic region: [llength $outputs]"
set strip_area 0
foreach inst $interface {
    set master [$inst getMaster]
    set strip_area [expr {$strip_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set strip_x0 [expr {max($strip_x0, $burst_x0 - $burst_growth * $strip_area / ($place_density * ($strip_y1 - $core_y0)))}]
set strip_x0 [expr {$core_x0 + floor(($strip_x0 - $core_x0) / $site_width) * $site_width}]
set strip_region [odb::dbRegion_create $block burst_strip]
odb::dbBox_create $strip_region [dbu $strip_x0] [dbu $core_y0] [dbu $burst_x0] [dbu $strip_y1]
set strip_group [odb::dbGroup_create $strip_region burst_strip]
foreach inst $interface {
    $burst_group removeInst $inst
    $strip_group addInst $inst
}
puts [format "Burst interface strip from x = %.1f to %.1f um, up to y = %.1f um, %d cells" $strip_x0 $burst_x0 $strip_y1 [llength $interface]]

# Routing passage
# Rows between the strip and the halo of bank 1 lane 0 are cut from the strip's
# west edge (or east of the fixed cells at the macro's south pins) to the
# column, and their taps removed. No cell, diode or buffer can be placed there.
set passage_x0 $strip_x0
foreach inst [$block getInsts] {
    if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[um [$box yMax]] <= $strip_y1 || [um [$box yMin]] >= $passage_y1} continue
    if {[um [$box xMax]] <= $strip_x0 || [um [$box xMin]] >= $burst_x0} continue
    if {[string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    set passage_x0 [expr {max($passage_x0, [um [$box xMax]])}]
}
set passage_x0 [expr {$core_x0 + ceil(($passage_x0 - $core_x0) / $site_width) * $site_width}]
foreach inst [$block getInsts] {
    if {![string match *tapvpwrvgnd* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    if {[um [$box yMin]] >= $strip_y1 - 0.001 && [um [$box yMax]] <= $passage_y1 + 0.001
        && [um [$box xMax]] > $passage_x0 && [um [$box xMin]] < $burst_x0} {
        odb::dbInst_destroy $inst
    }
}
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[um [$box yMin]] < $strip_y1 - 0.001 || [um [$box yMax]] > $passage_y1 + 0.001} continue
    if {[um [$box xMax]] <= $passage_x0 || [um [$box xMin]] >= $burst_x0} continue
    set site [$row getSite]
    set pitch [$site getWidth]
    lassign [$row getOrigin] row_x row_y
    set orient [$row getOrient]
    set name [$row getName]
    set row_x1 [$box xMax]
    odb::dbRow_destroy $row
    set west [expr {([dbu $passage_x0] - $row_x) / $pitch}]
    if {$west > 0} {
        odb::dbRow_create $block ${name}_w $site $row_x $row_y $orient HORIZONTAL $west $pitch
    }
    set east_x [expr {$row_x + int(ceil(([dbu $burst_x0] - $row_x) / double($pitch))) * $pitch}]
    set east [expr {($row_x1 - $east_x) / $pitch}]
    if {$east > 0} {
        odb::dbRow_create $block ${name}_e $site $east_x $row_y $orient HORIZONTAL $east $pitch
    }
    incr cut
}
puts [format "Routing passage from x = %.1f to %.1f um, y = %.1f to %.1f um, %d rows cut" $passage_x0 $burst_x0 $strip_y1 $passage_y1 $cut]

# Pins
# Each interface faces the unit that it serves: allocations on the west, AXI
# over the fetch and realign region, PHY lanes beside their ring rows, and
# AHB, scan and clocks on the south.
proc ports {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Spread the pins evenly between two points of an edge, on the tracks of the
# edge's layer.
proc place_edge {names edge from to} {
    global pin_layer_vertical pin_layer_horizontal
    set block [ord::get_db_block]
    set die [$block getDieArea]
    if {$edge in {north south}} { set layer $pin_layer_vertical } else { set layer $pin_layer_horizontal }
    set tracks [$block findTrackGrid [[$block getTech] findLayer $layer]]
    if {$edge in {north south}} { set grid [$tracks getGridX] } else { set grid [$tracks getGridY] }
    set origin [lindex $grid 0]
    set pitch [expr {[lindex $grid 1] - $origin}]
    # A whole number of tracks between neighbours keeps the spacing even.
    set count [llength $names]
    set step [expr {max(1, int(floor([dbu [expr {($to - $from) / double($count)}]] / double($pitch)))) * $pitch}]
    if {[um $step] < $::pin_pitch_min} {
        error [format "%d pins on the %s edge from %.1f to %.1f um stand %.2f um apart" $count $edge $from $to [um $step]]
    }
    set first [expr {[dbu [expr {($from + $to) / 2.0}]] - ($count - 1) * $step / 2.0}]
    set first [expr {$origin + round(($first - $origin) / double($pitch)) * $pitch}]
    set index 0
    foreach name $names {
        set along [um [expr {$first + $index * $step}]]
        switch $edge {
            north { set location [list $along [expr {[um [$die yMax]] - 0.5}]]; set size {0.28 1.0} }
            south { set location [list $along [expr {[um [$die yMin]] + 0.5}]]; set size {0.28 1.0} }
            east  { set location [list [expr {[um [$die xMax]] - 0.5}] $along]; set size {1.0 0.3} }
            west  { set location [list [expr {[um [$die xMin]] + 0.5}] $along]; set size {1.0 0.3} }
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        incr index
    }
}
set cache_box [$cache getBBox]
set ring_west [[dict get $ring 0 0] getBBox]
place_edge [lsort -dictionary [ports alloc_*]] west [expr {$core_y0 + 0.2 * $core_height}] [expr {$core_y0 + 0.8 * $core_height}]
place_edge [lsort -dictionary [ports axi_*]] north [expr {[um [$cache_box xMax]] + $macro_halo}] [um [$ring_west xMin]]

set lanes {}
set controls {}
foreach port [lsort -dictionary [ports phy_*]] {
    if {[regexp {^phy_data\[(\d+)\]$} $port -> bit]} {
        dict lappend lanes [expr {$bit / 32}] $port
    } else {
        lappend controls $port
    }
}
set east_order [concat [dict get $lanes 0] [dict get $lanes 1] $controls [dict get $lanes 2] [dict get $lanes 3]]
set low [um [[[dict get $ring 1 0] getBBox] yMin]]
set high [um [[[dict get $ring 1 3] getBBox] yMax]]
place_edge $east_order east $low $high

set south_west [concat [lsort -dictionary [ports ahb_*]] hclk hresetn]
set south_east [concat clk rst_n [lsort -dictionary [ports scan_*]]]
set middle [expr {($core_x0 + $core_x1) / 2}]
place_edge $south_west south [expr {$core_x0 + 0.15 * $core_width}] [expr {$middle - 10}]
place_edge $south_east south $middle [expr {$core_x0 + 0.75 * $core_width}]

# Port registers
# A register that alone drives an output, or alone takes an input, goes to
# the core edge beside its pin, so that the port budget (3.84 ns at the PHY)
# is not spent on a wire across the die. The placer had left the PHY output
# registers 1.9 mm from their pins. An output register whose next state
# depends on an input port through logic stays with that logic: pinned, its
# path ran from the pin into the die and back (phy_sched_ready to
# phy_sched_valid, 1.1 ns short).
proc reaches_input {net depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return 1 }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || $depth == 0 || [is_register [$driver getInst]]} { return 0 }
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [reaches_input [$iterm getNet] [expr {$depth - 1}]]} { return 1 }
    }
    return 0
}

set ported 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] in {clk hclk rst_n hresetn}} continue
    set cell ""
    if {[$bterm getIoType] eq "OUTPUT"} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [is_register [$driver getInst]]} { set cell [$driver getInst] }
        if {$cell ne "" && [reaches_input [[$cell findITerm D] getNet] 10]} { set cell "" }
    } else {
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
        if {[llength $loads] == 1 && [is_register [lindex $loads 0]]} { set cell [lindex $loads 0] }
    }
    if {$cell eq "" || [$cell isFixed]} continue
    set reserve [room [$cell getMaster]]
    set width [um [$reserve getWidth]]
    lassign [center [[lindex [$bterm getBPins] 0] getBBox]] pin_x pin_y
    set pin_x [um $pin_x]
    set pin_y [um $pin_y]
    switch [pin_edge $bterm] {
        north { set x [expr {$pin_x - $width / 2}]; set y [expr {$core_y1 - $row_height}] }
        south { set x [expr {$pin_x - $width / 2}]; set y $core_y0 }
        east  { set x [expr {$core_x1 - $width}]; set y [expr {$pin_y - $row_height / 2}] }
        west  { set x $core_x0; set y [expr {$pin_y - $row_height / 2}] }
    }
    place_near $cell $reserve $x $y
    $cell setPlacementStatus FIRM
    incr ported
}
puts "Placed $ported port registers at their pins"

# Utilization
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [$db findMaster [scan_twin [$master getName]]]
    if {$twin ne "NULL"} { set master $twin }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
puts [format "Utilization %.2f%% (cells, taps and macros over the core, registers as scan twins)" \
    [expr {100 * $used / ($core_width * $core_height)}]]

write_db $build/2_1_floorplan.odb
