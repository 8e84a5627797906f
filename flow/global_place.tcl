# Global placement, timing driven, then the scan chains by location

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pdn.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1

global_placement -timing_driven -density $place_density

source $repo/flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build/3_1_global_place.odb
