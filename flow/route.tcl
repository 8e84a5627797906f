# Global routing, timing repair on its parasitics, and antenna repair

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
# Lower layers keep more tracks back for pin access. At 0.45 on met1 and
# 0.35 on met2, more congestion rounds made the overflow grow (run R6:
# 15,817 after 3 rounds, 31,674 after 20); at 0.3 and 0.25 it fell with each
# round (run R7: 4,730 after 3 rounds, 1,348 after 8).
set_global_routing_layer_adjustment met1 0.3
set_global_routing_layer_adjustment met2 0.25
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
# A placement that does not route shows its overflow in the report after 20
# rounds instead of leaving the router searching for an hour (run R3).
global_route -congestion_iterations 20 -allow_congestion -verbose -congestion_report_file $build/reports/5_1_congestion.rpt

# Repair on routed estimates
# The first run lost 3.6 ns of setup and 1.1 ns of hold from the tree's
# placement estimates to these, so repair runs again before the antennas.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -repair_tns 100
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
repair_timing -hold -hold_margin 0.02
join_regions
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
puts "Before antenna repair"
report_worst_slack -max
report_worst_slack -min
report_tns

# Antennas
# The router first jumps to a higher layer near the sink, then adds diodes.
# The margin is small and the rounds few because detailed routing gets its
# own round for what global routing misjudges. A diode helps little where the
# driver's diffusion already shares the wire, and the 30% margin and five
# rounds of the first run spent 10,900 diodes mostly on such nets.
repair_antennas -iterations 3 -ratio_margin 15
join_regions
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
puts "After antenna repair"
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/5_1_grt.odb
