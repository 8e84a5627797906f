# Hold-buffer share of cell area, and macros and grid against the base: DATABASE=FILE BASE_DATABASE=FILE openroad -exit scripts/hold_buffer_share.tcl

# A hold buffer is a buffer or delay cell that hold repair inserted, which
# OpenROAD's repair_timing -hold names hold<N>. The base flow's hold buffers
# count as well as the ECO's, over the cell area of the database as sign-off
# measures it (row cells with signal pins, so no taps or fill). With a base
# database, the ECO's own share and the macros and grid are compared too.

set limit_percent 8.0
set failures 0

proc result {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc has_signal_pins {master} {
    foreach term [$master getMTerms] {
        if {[$term getSigType] ni {POWER GROUND}} { return 1 }
    }
    return 0
}

proc is_hold_buffer {inst} {
    set master [[$inst getMaster] getName]
    if {![string match hold* [$inst getName]]} { return 0 }
    return [regexp {^sky130_fd_sc_hd__(buf|clkbuf|dlygate|dlymetal|clkdlybuf)} $master]
}

# Placement of every macro, and every shape and via of the supply nets
proc frozen_parts {block} {
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
        }
    }
    set grid {}
    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    set via [expr {[$box getTechVia] ne "NULL" ? [[$box getTechVia] getName] : [[$box getBlockVia] getName]}]
                    lappend grid [list [$net getName] $via {*}[$box getViaXY]]
                } else {
                    lappend grid [list [$net getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    return [list [lsort $macros] [lsort $grid]]
}

proc first_difference {was now} {
    foreach item [lsort -unique [concat $was $now]] {
        set before [expr {[lsearch -exact -sorted $was $item] >= 0}]
        set after [expr {[lsearch -exact -sorted $now $item] >= 0}]
        if {$before != $after} { return [expr {$before ? "gone: $item" : "new: $item"}] }
    }
    return ""
}

if {[catch {
    read_db $::env(DATABASE)
    set block [ord::get_db_block]

    # Hold buffers
    set cell_area 0.0
    set hold_area 0.0
    set hold_names {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![has_signal_pins $master]} continue
        set area [area_um2 $master]
        set cell_area [expr {$cell_area + $area}]
        if {[is_hold_buffer $inst]} {
            set hold_area [expr {$hold_area + $area}]
            lappend hold_names [$inst getName]
        }
    }
    if {$cell_area == 0.0} { error "no standard cell in $::env(DATABASE)" }
    set share [expr {100.0 * $hold_area / $cell_area}]
    puts [format "hold buffers: %d cells, %.1f um2 of %.1f um2 cell area" [llength $hold_names] $hold_area $cell_area]

    # Against the base: the ECO's own share, then macros and grid
    if {[info exists ::env(BASE_DATABASE)]} {
        set now [frozen_parts $block]
        set added [llength $hold_names]
        set added_area $hold_area
        set base [odb::dbDatabase_create]
        odb::read_db $base $::env(BASE_DATABASE)
        set base_block [[$base getChip] getBlock]
        foreach name $hold_names {
            set inst [$base_block findInst $name]
            if {$inst ne "NULL"} {
                incr added -1
                set added_area [expr {$added_area - [area_um2 [$inst getMaster]]}]
            }
        }
        puts [format "of which added against the base: %d cells, %.1f um2 (%.2f%% of cell area)" $added $added_area [expr {100.0 * $added_area / $cell_area}]]

        # The ECO's budgets in its sign-off configuration divide by the base's
        # cell count: cells with signal pins, macros and antenna diodes aside.
        set base_cells 0
        foreach inst [$base_block getInsts] {
            set master [$inst getMaster]
            if {[$master isBlock] || ![has_signal_pins $master] || [string match *__diode_* [$master getName]]} continue
            incr base_cells
        }
        puts "base: $base_cells cells with signal pins, macros and antenna diodes aside"
        if {[info exists ::env(ECO_CONFIG)]} {
            set file [open $::env(ECO_CONFIG)]
            set text [read $file]
            close $file
            set counts {}
            foreach {all count} [regexp -all -inline {\nvalue = "[^"\n]*/ (\d+)"} $text] { lappend counts $count }
            if {[llength $counts] < 2} { error "no cell count in the goals of $::env(ECO_CONFIG)" }
            result [expr {[lsort -unique $counts] eq $base_cells}] "the ECO budgets of $::env(ECO_CONFIG) count [join [lsort -unique $counts] {, }] cells, the base has $base_cells"
        }

        set was [frozen_parts $base_block]
        lassign $was macros_was grid_was
        lassign $now macros_now grid_now
        result [expr {$macros_was eq $macros_now}] "[llength $macros_now] macros in the places and orientations of the base [first_difference $macros_was $macros_now]"
        result [expr {$grid_was eq $grid_now}] "[llength $grid_now] supply shapes and vias as in the base [first_difference $grid_was $grid_now]"
    }

    result [expr {$share < $limit_percent}] [format "hold buffers are %.2f%% of cell area (limit %.1f%%)" $share $limit_percent]
} message]} {
    puts "FAIL  the check cannot run: $message"
    exit 1
}
exit [expr {$failures > 0}]
