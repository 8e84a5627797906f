# Libraries, settings and parasitics shared by the stages

set repo [file normalize [file join [file dirname [info script]] ..]]
set build $::env(FLOW_BUILD)
source $repo/flow/settings.tcl
# Threads
# Runs repeat exactly only at the same count, so it is pinned, 8 unless
# FLOW_THREADS says otherwise.
set_thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

set platform $::env(FLOW_HOME)/platforms/sky130hd
set macro_views $build/macros
set macros {sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8}
set slow_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set fast_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
set rc_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A

# Placement times the slow corner alone. From the clock tree on, hold is
# repaired at the fast corner too ("both"), and at the typical one as well
# ("all"), as sign-off judges hold at all three; the SRAMs have their typical
# view in each.
proc corner_names {corners} {
    switch $corners {
        slow { return {slow} }
        both { return {slow fast} }
        all { return {slow typical fast} }
    }
    error "unknown corner set $corners"
}

proc read_libraries {{corners slow}} {
    global slow_lib typical_lib fast_lib macro_views macros
    if {$corners eq "slow"} {
        read_liberty $slow_lib
        foreach macro $macros { read_liberty $macro_views/$macro.lib }
        return
    }
    set names [corner_names $corners]
    define_corners {*}$names
    foreach corner $names {
        read_liberty -corner $corner [set ${corner}_lib]
        foreach macro $macros { read_liberty -corner $corner $macro_views/$macro.lib }
    }
}

# Wire parasitics from the extraction rules
# Each routing layer gets the resistance of a minimum-width wire and the
# capacitance of one between neighbours at minimum pitch, over the layer
# below, from the same rules that sign-off extracts with (max for the slow
# corner, min for the fast). Vias keep the platform's values.
proc rule_value {rules table spacing column} {
    set lines [split $rules "\n"]
    set start [lsearch -exact $lines $table]
    if {$start < 0} { error "no table '$table' in the extraction rules" }
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[string match "END*" $line]} break
        if {[lindex $line 0] >= $spacing - 1e-6} { return [lindex $line $column] }
    }
    error "no spacing $spacing in '$table'"
}

proc set_parasitics {{corner ""}} {
    global rc_rules
    set extreme [dict get {"" max slow max typical nom fast min} $corner]
    set scope [expr {$corner eq "" ? {} : [list -corner $corner]}]
    set file [open $rc_rules.$extreme.calibre]
    set rules [read $file]
    close $file
    set tech [[ord::get_db] getTech]
    set micron [expr {double([$tech getDbUnitsPerMicron])}]
    # Metal N of the rules is li1 for N = 1, met1 for N = 2 and so on.
    foreach layer {met1 met2 met3 met4 met5} index {2 3 4 5 6} {
        set routing [$tech findLayer $layer]
        set spacing [expr {([$routing getPitch] - [$routing getWidth]) / $micron}]
        set table "Metal $index OVER [expr {$index - 1}]"
        set coupling [rule_value $rules $table $spacing 1]
        set fringe [rule_value $rules $table $spacing 2]
        set resistance [rule_value $rules $table $spacing 3]
        # Rules give pF and kohm per um, set_layer_rc takes the session's units per um.
        set_layer_rc {*}$scope -layer $layer -capacitance [expr {2 * $coupling + $fringe}] -resistance $resistance
    }
    foreach via {mcon via via2 via3 via4} resistance {9.249146E-3 4.5E-3 3.368786E-3 0.376635E-3 0.00580E-3} {
        set_layer_rc {*}$scope -via $via -resistance $resistance
    }
    set_wire_rc {*}$scope -signal -layer met2
    set_wire_rc {*}$scope -clock -layer met3
}

proc load_stage {database {corners slow}} {
    global build repo
    read_db $build/$database
    read_libraries $corners
    read_sdc $repo/flow/athenry_bpe.sdc
    if {$corners eq "slow"} {
        set_parasitics
    } else {
        foreach corner [corner_names $corners] { set_parasitics $corner }
    }

    # Repair and placement settings
    # The platform keeps these cells out of synthesis, and repair must not
    # bring them back. Delay cells are held back for hold repair, or repair
    # buffers high fanout nets with them.
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
    set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]

    # Test controls
    # The flow leaves scan_en and scan_mode free, so that the scan paths get
    # hold repair. Neither changes in either sign-off mode, which hold them by
    # case analysis, so the flow does not time paths from them. Timed, they
    # failed by up to 3.3 ns against the hclk-relative delay of scan_en.
    set_false_path -from [get_ports {scan_en scan_mode}]
}

# The scan flop that replaces a register, or nothing for other cells
proc scan_twin {name} {
    if {[regexp {^sky130_fd_sc_hd__(e?df[a-z]+_\d+)$} $name -> base]} { return sky130_fd_sc_hd__s$base }
    return ""
}

# Region members
# Buffers added by repair and the clock tree join no group, and the legaliser
# keeps cells of no group out of a region. A new cell that the placer or the
# repair put inside the burst column therefore joins its group before each
# legalisation, so that the PHY port buffers stay at their pins. A port
# buffer starts on its pin, outside the core, and counts as where it will be
# legalised: its place moved onto the core.
proc join_regions {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set joined 0
    set boxes {}
    foreach group [$block getGroups] {
        set region [$group getRegion]
        if {$region eq "NULL"} continue
        foreach box [$region getBoundaries] { lappend boxes [list $group $box] }
    }
    # Macros with their keep-outs: a cell there has to leave, and one that
    # repair put over a macro next to a region (wire buffers over the lowest
    # ring row, beside the interface strip) can only go into that region.
    set macros {}
    set reach [expr {round(60 * [$block getDbUnitsPerMicron])}]
    set halo [expr {round(5 * [$block getDbUnitsPerMicron])}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getBBox] }
    }
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} continue
        lassign [$inst getLocation] x y
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - 1)}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - 1)}]
        set target NULL
        foreach entry $boxes {
            lassign $entry group box
            if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} { set target $group }
        }
        if {$target eq "NULL"} {
            set covered 0
            foreach box $macros {
                if {$x >= [$box xMin] - $halo && $x < [$box xMax] + $halo && $y >= [$box yMin] - $halo && $y < [$box yMax] + $halo} { set covered 1 }
            }
            if {$covered} {
                set nearest $reach
                foreach entry $boxes {
                    lassign $entry group box
                    set dx [expr {max([$box xMin] - $x, 0, $x - [$box xMax])}]
                    set dy [expr {max([$box yMin] - $y, 0, $y - [$box yMax])}]
                    if {$dx + $dy < $nearest} {
                        set nearest [expr {$dx + $dy}]
                        set target $group
                    }
                }
            }
        }
        if {$target ne "NULL"} {
            $target addInst $inst
            incr joined
        }
    }
    puts "Cells joining their region's group: $joined"
    # Legalisation follows: the tie padding goes by the groups just joined.
    pad_ties
}

# Tie cells
# A conb_1 beside some cells breaks npc.2, so each keeps a site free on either
# side. The legaliser crashed in its padding check (signal 11 in groupRefine)
# with a padded tie inside a region's group (run R6, after the tree's
# repair), so ties in a group go without the padding.
proc pad_ties {} {
    set ties {}
    set grouped 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} continue
        if {[$inst getGroup] ne "NULL"} {
            incr grouped
        } else {
            lappend ties [$inst getName]
        }
    }
    if {[llength $ties]} { set_placement_padding -instances [get_cells $ties] -left 1 -right 1 }
    puts "Tie cells padded: [llength $ties], in a group without padding: $grouped"
}

# Global-route layer adjustments
# Lower layers keep more tracks back for pin access. At 0.45 on met1 and 0.35
# on met2, more congestion rounds made the overflow grow (run R6: 15,817
# after 3 rounds, 31,674 after 20); at 0.3 and 0.25 it fell with the rounds
# (run R7: 4,730 after 3, 1,348 after 8, 2,330 after 20). Run R8 tried 0.45
# on met1 against R7's met1 shorts: after 20 rounds its overflow was 8,449,
# and 4,172 gcells over the SRAMs carried wires (1,117 at 0.3), which the
# detailed router cannot keep, so met1 stays at 0.3.
proc routing_adjustments {} {
    foreach {layer adjustment} {met1 0.3 met2 0.25 met3 0.1 met4 0.1} {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}
