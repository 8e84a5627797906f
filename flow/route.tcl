# Global routing and the timing that it gives

source [file join [file dirname [info script]] load.tcl]
source $repo/flow/buffer_chains.tcl
set ::clock_tree_built 1
load_stage 4_cts.odb all
set block [ord::get_db_block]

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Clock nets
# The tree's non-default rules made the incremental router fail on a clock
# net during repair (GRT-0183, heap underflow), so clock nets route on the
# default rule.
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} { $net setNonDefaultRule NULL }
}

# Regions
# The legaliser inside repair_antennas keeps a cell of no group out of a
# region, so on probe r26 7 of its 7,120 diodes beside sinks in the burst
# column found no site and the stage stopped (DPL-0036). The regions served
# placement, and every cell is placed by now, so they go first.
foreach group [$block getGroups] {
    foreach inst [$group getInsts] { $group removeInst $inst }
    set region [$group getRegion]
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} { odb::dbRegion_destroy $region }
}

# Global routing
routing_adjustments
# A placement that does not route shows its overflow in the report after 20
# rounds instead of leaving the router searching for an hour (run R3).
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $build/reports/5_1_congestion.rpt

# Repair on the global route
# Placement's estimates miss the detours that the wires take round the
# SRAMs: on run R14's build, the worst setup slack was -0.647 ns on them
# after the tree's repair, -4.10 ns on the global route and -5.01 ns
# extracted, and the repair stages after detailed routing, which time the
# nets that they change on placement estimates again, came out at -4.92 ns
# where they had estimated -1.35 ns. So the main repair runs here, on the
# global route's parasitics, and every net that it changes is routed again
# below with the rest. Probe grr on that build: -3.45 ns, TNS -4,246 ns and
# 5,970 slew misses on the global route; -2.11 ns and no slew miss after
# this repair (19.5 minutes at 6 threads); -2.39 ns and 280 slew misses on
# the new global route. The repairs after detailed routing
# (route_repair.tcl, route_polish.tcl) then start from that.
#
# Slew is repaired to 35% below the base's 1.5 ns, to 0.975 ns: the
# industrial revision holds data nets to 1.0 ns with at most 2% of the cells
# resized or moved and 3% added, and on run R14's final layout 2,085 nets
# (14,178 pins) were over 1.0 ns at its corners (trial of the ECO on that
# layout). The margin also covers the detours of the detailed route.
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
puts "global route before repair: slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count]"
repair_design -slew_margin 35 -cap_margin 20
repair_timing -setup -repair_tns 100
if {[remove_buffer_chains]} {
    repair_timing -setup -repair_tns 100
}
repair_design -slew_margin 35 -cap_margin 20
puts "after repair on the global route: setup [format %.3f [expr {[sta::worst_slack_cmd max] * 1e9}]] ns on changed nets' placement estimates"
# Repair puts buffers along a long net's route, some of them over a macro
# (detail_place.tcl), so the legaliser gets the same reach here. Ties keep
# their padding (load.tcl): without it here, a tie was legalised against a
# flop, and the repair stage, which locks unchanged cells, failed its
# placement check on it (build r32).
pad_ties
detailed_placement -max_displacement {800 160}
check_placement -verbose

# The global route again, for the repaired netlist
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $build/reports/5_1_congestion_repaired.rpt

# Antennas on the global route
# The first detailed route of run R11 left 1,618 nets over the antenna
# rule, which the repair stage then fixed by routing every net again. The
# repair stage now keeps the wires that it does not change
# (flow/eco_route.tcl), so the long nets get their jumpers and diodes here,
# ahead of the first detailed route, and the repair stage's rounds on the
# detailed route take only what remains. Jumpers to a higher layer come
# first, as they add no cells. Diodes get 10% of margin on the ratio and
# three iterations: on run R12, 30% and five iterations piled up to 55
# diodes on single long nets (7,636 more diodes than with R10's values),
# and no fewer nets were over the rule after the detailed route (251 against
# R10's 288).
repair_antennas -jumper_only -iterations 3 -ratio_margin 10 -allow_congestion
repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
check_antennas -report_file $build/reports/5_1_grt_antenna.rpt

# Timing on the repaired global route
# These reports show what the first detailed route and the repair after it
# (route_repair.tcl) meet.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/reports/5_1_grt_worst.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $build/reports/5_1_grt_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt_electrical.rpt
global_connect
write_db $build/5_1_grt.odb
