# Repair on a routed database: the hold and slew ECO of the industrial
# revision, and the base revision's own last repair after detailed routing
#
# flow/route_repair.tcl sets repair_mode to base and sources this script;
# flow/route_polish.tcl sets it to polish, the base's second repair on the
# route that the first one made, and flow/route_close.tcl to close, the third
# on the polish's route.

source [file join [file dirname [info script]] load.tcl]
source $repo/flow/eco_wires.tcl
source $repo/flow/buffer_chains.tcl
if {![info exists repair_mode]} { set repair_mode eco }
source $repo/flow/eco_route.tcl
foreach {name value} {polish_margin 20 polish_hold_margin 0.02 polish_antenna_rounds 1} {
    if {![info exists $name]} { set $name $value }
}
set ::clock_tree_built 1

# Start
# The ECO starts from 6_final.odb, the layout that the base revision signs
# off, so that sign-off's extraction of it can be read and the frozen check
# compares against it; its fill goes out here and is placed again after
# routing. The base's repair starts from the detailed route, whose wires are
# the first that show the long nets as they are: on run R7, global routing
# gave 7,846 slew and capacitance misses that placement's estimates had not,
# and repair on global routing, which reroutes every changed net in the
# congested router, was still on its first pass after 40 minutes.
if {$repair_mode eq "eco"} {
    set eco_build $::env(ECO_BUILD)
    set base_database $build/6_final.odb
    set mode_sdc $repo/flow/athenry_bpe_eco.sdc
} elseif {$repair_mode eq "polish"} {
    set eco_build $build
    set base_database $build/5_3_repair.odb
    set repaired_database $build/5_4_polish.odb
    set mode_sdc $repo/flow/athenry_bpe.sdc
} elseif {$repair_mode eq "close"} {
    set eco_build $build
    set base_database $build/[dict get {1 5_4_polish.odb 2 5_5_close.odb} $close_round]
    set repaired_database $build/[dict get {1 5_5_close.odb 2 5_6_close.odb} $close_round]
    set mode_sdc $repo/flow/athenry_bpe.sdc
} else {
    set eco_build $build
    set base_database $build/5_route.odb
    set repaired_database $build/5_3_repair.odb
    set mode_sdc $repo/flow/athenry_bpe.sdc
}
set reports [expr {$repair_mode eq "close" ? "$eco_build/reports/close_$close_round" : "$eco_build/reports"}]
file mkdir $reports
read_db $base_database
set block [ord::get_db_block]
remove_fillers

# Sign-off's parasitics
# Sign-off's SPEF is read only if its report lists this database's checksum
# among its inputs, so an extraction of an older layout is never used. Else
# each corner is extracted here with sign-off's rules and via resistances.
set signoff_run [expr {[info exists ::env(SIGNOFF_RUN)] ? $::env(SIGNOFF_RUN) : "$repo/build/signoff/full"}]
set corners {slow typical fast}
set spef_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}
set checksum [lindex [exec sha256sum $base_database] 0]
set signed_off 0
if {[file exists $signoff_run/report.json]} {
    set inputs [exec python3 -c {import json, sys; print(*json.load(open(sys.argv[1]))["inputs"].values())} $signoff_run/report.json]
    set signed_off [expr {$checksum in $inputs}]
}
set spef {}
if {$signed_off} {
    foreach corner $corners { dict set spef $corner $signoff_run/parasitics/[dict get $spef_names $corner].spef }
    puts "ECO: parasitics of sign-off run $signoff_run"
} else {
    # In a process of its own (flow/extract.tcl says why)
    set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
    exec env EXTRACT_DB=$base_database EXTRACT_OUT=$eco_build/base FLOW_THREADS=$threads \
        openroad -threads $threads -no_init -exit $repo/flow/extract.tcl > $reports/extract.log 2>@1
    foreach corner $corners { dict set spef $corner $eco_build/base_$corner.spef }
    puts "ECO: no sign-off run of this database, parasitics extracted by flow/extract.tcl"
}

# Libraries at sign-off's three corners
set typical_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
define_corners {*}$corners
foreach corner $corners lib [list $slow_lib $typical_lib $fast_lib] {
    read_liberty -corner $corner $lib
    foreach macro $macros { read_liberty -corner $corner $macro_views/$macro.lib }
}

# Parasitics
# New and changed nets get placement estimates from the layer values, and
# every other net keeps its extracted parasitics.
foreach corner $corners { set_parasitics $corner }
estimate_parasitics -placement
foreach corner $corners { read_spef -corner $corner [dict get $spef $corner] }

read_sdc $mode_sdc

# Test controls left free, as in the flow's stages
set_false_path -from [get_ports {scan_en scan_mode}]
set_dont_use [get_lib_cells {*/sky130_fd_sc_hd__probe_p_8 */sky130_fd_sc_hd__probec_p_8 */sky130_fd_sc_hd__lpflow_*}]
set delay_cells [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Misses on the base
proc report_state {label} {
    global corners
    puts "ECO: $label"
    foreach corner $corners {
        puts "ECO: $label $corner"
        report_checks -path_delay max -scenes $corner -format slack_only
        report_checks -path_delay min -scenes $corner -format slack_only
    }
    report_tns
    puts "ECO: $label slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
}

report_state "base"
report_check_types -max_slew -max_capacitance -violators > $reports/eco_base_electrical.rpt
report_checks -path_delay min -group_path_count 200 -format end > $reports/eco_base_hold.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout input} > $reports/eco_base_hold_paths.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout input} > $reports/eco_base_setup_paths.rpt

# Slew misses by cause
# Each failing net is listed with its driver, its loads and its span, so a
# weak driver (short net) can be told from a long wire.
set slew_nets [eco_slew_nets $reports/eco_base_electrical.rpt $reports/eco_base_slew_nets.rpt]
puts "ECO: $slew_nets nets over the slew limit, worst 10:"
puts [exec head -12 $reports/eco_base_slew_nets.rpt]

# Cells and pins before repair
set masters {}
set pins_before {}
set places {}
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    dict set pins_before [$net getName] [eco_net_pins $net]
}
set guides_before [eco_guide_snapshot]
set worst_setup [sta::worst_slack_cmd max]
set base_antennas [check_antennas]

# Clock trim
# The base revision's first two repairs take pads away in front of groups
# of registers that the extraction shows late (flow/clock_trim.tcl), before
# they repair hold and setup on the new arrivals. The closing repair and
# the ECO revision keep the tree as it is.
if {$repair_mode in {base polish}} {
    source $repo/flow/clock_trim.tcl
    if {[clock_trim clk]} {
        estimate_parasitics -placement
        foreach corner $corners { read_spef -corner $corner [dict get $spef $corner] }
        report_state "after clock trim"
    }
}


# Slew and capacitance
# repair_design sizes a weak driver up first and splits a long wire with
# buffers where that is not enough. The margin covers the new wires, which
# are timed on placement estimates until sign-off extracts them. The
# polish takes its own margin (route_polish.tcl). Setup repair sizes loads
# up and leaves their drivers over the limit (probe of the polish on run
# R10's route: 191 slew misses after it, none before), so slew is repaired
# once more behind it.
set_dont_use $delay_cells
if {$repair_mode eq "eco"} {
    # Driver buffers first
    # The revision may add 3% of the cells but resize or move only 2%. On
    # run R20, repair_design alone resized 1,175 cells and moved 432
    # (2.11%, trial E5). With a buffer at the driver of each net over the
    # limit first, it resized 752 and moved 251 (1.32%), for 668 cells added
    # (trial E6).
    puts "ECO: [eco_buffer_drivers $reports/eco_slew_first.rpt slew_first] driver buffers first"
    report_state "after driver buffers"
    repair_design -slew_margin 10 -cap_margin 10
} elseif {$repair_mode eq "close"} {
    puts "ECO: [llength [eco_antenna_buffers $reports/eco_base_antenna.rpt antenna_buffer]] antenna buffers"
    if {$close_round == 1} {
        repair_design -slew_margin $polish_margin -cap_margin $polish_margin
        repair_timing -setup -skip_buffer_removal -repair_tns 100
        repair_design -slew_margin $polish_margin -cap_margin $polish_margin
    } else {
        source $repo/flow/capture_delays.tcl
        set delays [capture_delays $reports/capture_delays.rpt $capture_delay_cells $capture_margin $capture_overshoot]
        puts "ECO: [llength $delays] capture delays"
        estimate_parasitics -placement
        foreach corner $corners { read_spef -corner $corner [dict get $spef $corner] }
    }
} elseif {$repair_mode eq "polish"} {
    repair_design -slew_margin $polish_margin -cap_margin $polish_margin
    repair_timing -setup -repair_tns 100
    if {[remove_buffer_chains]} {
        repair_timing -setup -repair_tns 100
    }
    repair_design -slew_margin $polish_margin -cap_margin $polish_margin
} else {
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -repair_tns 100
    if {[remove_buffer_chains]} {
        repair_timing -setup -repair_tns 100
    }
    repair_design -slew_margin 10 -cap_margin 10
}
puts "ECO: [eco_buffer_drivers $reports/eco_slew_left.rpt slew_driver_$repair_mode] buffers at the drivers of nets still over"
report_state "after slew repair"

# Hold
# A hold miss is a short path, so delay goes in at the capture end: repair
# puts delay cells in front of the failing register pins, at all three
# corners, and never where setup would fail. The 20 ps beyond the
# uncertainty covers the reroute of the new nets, and the buffer cap keeps
# the ECO inside its budget of added cells.
unset_dont_use $delay_cells
if {$repair_mode eq "eco"} {
    repair_timing -hold -hold_margin 0.02 -skip_buffer_removal -max_buffer_percent 1.5
} elseif {$repair_mode in {polish close}} {
    repair_timing -hold -hold_margin $polish_hold_margin -skip_buffer_removal
} else {
    repair_timing -hold -hold_margin 0.02 -skip_buffer_removal
}
set_dont_use $delay_cells

# Setup
# The ECO must not cost setup. Repair runs only if the worst slack fell below
# both the base's and zero, and then without removing base buffers.
set worst_now [sta::worst_slack_cmd max]
if {$worst_now < min($worst_setup, 0.0) - 1e-12} {
    repair_timing -setup -skip_buffer_removal -repair_tns 100
}
report_state "after hold repair"

# Legalization
# Unchanged cells are locked, so that only new and resized cells move. A
# resized cell that the floorplan fixed (a pin driver, a capture or port
# register) is freed for this step and fixed again where it lands. Tie cells
# stay free: a tie that an earlier stage left against a neighbour breaks its
# padding, and locked with that neighbour it failed the placement check
# (build r32's first repair stage, DPL-0033 on a conb_1 against a flop).
set locked {}
set freed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set status [$inst getPlacementStatus]
    if {$status ni {PLACED FIRM FIXED} || [[$inst getMaster] isBlock] || ![dict exists $masters $name]} continue
    set same [expr {[dict get $masters $name] eq [[$inst getMaster] getName]}]
    if {$same && $status eq "PLACED" && [[$inst getMaster] getName] ne "sky130_fd_sc_hd__conb_1"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    } elseif {!$same && $status ne "PLACED"} {
        $inst setPlacementStatus PLACED
        lappend freed [list $inst $status]
    }
}
join_regions
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
foreach pair $freed {
    lassign $pair inst status
    $inst setPlacementStatus $status
}
puts "ECO: [llength $freed] fixed cells resized"
check_placement -verbose

# Cell changes
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name]} {
        incr added
        continue
    }
    if {[dict get $masters $name] ne [[$inst getMaster] getName]} { incr resized }
    if {[dict get $places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} { incr moved }
}

# Wires of the changed nets
# A net is routed again when a pin was added or removed, or its cell changed
# or moved; every other net keeps its wires and guides (eco_route.tcl).
# Nets whose routing the detailed router cannot read back are routed again
# too (see eco_wires.tcl). Probe read kept all 805 such nets of build r33's
# second repair stage and found no violation after one detailed-routing
# pass on a fresh global route; but build r33b, whose first repair stage
# kept them with their old guides, was left with 4,599 router violations
# after each of its detailed routes, against 26 with them routed again
# (build r33).
set rerouted [eco_destroy_changed $pins_before]
set unreadable [eco_destroy_unreadable $block]
puts "ECO: $added cells added, $resized resized, $moved moved, $rerouted nets rerouted, $unreadable for unreadable wires"

# Routing
# Each detailed route gets the seven passes of the first one
# (route_detail.tcl): the ECO trial on run R10's route still had 19,926
# violations after three. The ECO keeps the base's antenna count as its
# bound; the base's repairs aim at none, with rounds on the detailed route
# for the nets that the first route's diodes (route.tcl) did not cover.
set ::repair_route_passes 7
if {$repair_mode eq "eco"} {
    eco_route $reports $base_antennas 3 $pins_before $guides_before
} elseif {$repair_mode in {polish close}} {
    eco_route $reports 0 $polish_antenna_rounds $pins_before $guides_before
} else {
    eco_route $reports 0 3 $pins_before $guides_before
}

# The rerouted nets carry no parasitics here (ECO trial E2 printed a TNS of
# 0 ns after routing), so the routed timing is read from an extraction: the
# polish's base report, or sign-off's.

# Fill: the base's final stage places it
if {$repair_mode ne "eco"} {
    global_connect
    write_db $repaired_database
    return
}
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $eco_build/7_eco.odb
write_def $eco_build/7_eco.def
write_verilog $eco_build/7_eco.v
