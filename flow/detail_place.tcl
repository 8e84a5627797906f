# Detailed placement and the placed timing report

source [file join [file dirname [info script]] load.tcl]
load_stage 3_2_resize.odb

join_regions
# Repair puts buffers along a long net's route, some of them over a macro,
# up to 340 um from its nearest edge, beyond the legaliser's default reach
# (207 cells failed with DPL-0036), so the reach covers half a macro.
detailed_placement -max_displacement {800 160}
optimize_mirroring
check_placement -verbose

# Placed timing at the slow corner
set reports $build/reports
file mkdir $reports
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_design_area
report_checks -path_delay max -sort_by_slack -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/3_place_setup.rpt
report_checks -path_delay max -format end -group_path_count 200 > $reports/3_place_endpoints.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.rpt

global_connect
write_db $build/3_place.odb
write_def $build/3_place.def
