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
