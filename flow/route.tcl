# Global and detailed routing on met1 to met4, with antenna repair

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
load_stage 4_cts.odb both

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Global routing
# Lower layers keep more tracks back for pin access. These adjustments
# routed a flat sky130 block with six SRAMs where the stock 0.2 overflowed.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1
global_route -congestion_report_file $build/reports/5_1_congestion.rpt -verbose

# Antennas
repair_antennas -iterations 5 -ratio_margin 30
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
write_db $build/5_1_grt.odb

# Detailed routing
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers 1] \
    -output_drc $build/reports/5_route_drc.rpt -verbose 1
check_antennas
write_db $build/5_route.odb
