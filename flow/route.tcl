# Global routing and the timing that it gives

source [file join [file dirname [info script]] load.tcl]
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

# Global routing
routing_adjustments
# A placement that does not route shows its overflow in the report after 20
# rounds instead of leaving the router searching for an hour (run R3).
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $build/reports/5_1_congestion.rpt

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
#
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
repair_antennas -jumper_only -iterations 3 -ratio_margin 10 -allow_congestion
repair_antennas -iterations 3 -ratio_margin 10 -allow_congestion
check_antennas -report_file $build/reports/5_1_grt_antenna.rpt

# Timing on the global route
# No repair here: every repair step reroutes its changed nets in the
# congested incremental router, which on run R7 was still on repair's first
# pass after 40 minutes, and the antenna repair on its diodes' 4,488 nets
# after 10. Repair runs on the detailed route instead (route_repair.tcl), and
# the antennas get their diodes there. These reports show what it meets.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $build/reports/5_1_grt_worst.rpt
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end > $build/reports/5_1_grt_ends.rpt
report_check_types -max_slew -max_capacitance -violators > $build/reports/5_1_grt_electrical.rpt
global_connect
write_db $build/5_1_grt.odb
