# Timing repair against the built tree at all three corners

source [file join [file dirname [info script]] load.tcl]
source $repo/flow/buffer_chains.tcl

# Port budgets now count from the register nearest the mean arrival, which
# the SDC finds once the tree is built.
set ::clock_tree_built 1
load_stage 4_1_cts.odb all
estimate_parasitics -placement

# A second pass always follows, since one pass stops with endpoints that the
# next still mends: on build r49 it took setup from -0.652 to -0.363 ns and
# TNS from -240 to -21 ns for no area.
repair_design
repair_timing -setup -repair_tns 100
remove_buffer_chains
repair_timing -setup -repair_tns 100

# Hold repair may use the delay cells that placement kept back.
unset_dont_use [get_lib_cells {*/sky130_fd_sc_hd__clkdlybuf4s* */sky130_fd_sc_hd__dlygate* */sky130_fd_sc_hd__dlymetal*}]
set cells_before [llength [[ord::get_db_block] getInsts]]
repair_timing -hold -hold_margin 0.02
puts "hold buffers: [expr {[llength [[ord::get_db_block] getInsts]] - $cells_before}]"

join_regions
write_db $build/4_2_repair.odb
detailed_placement
check_placement -verbose

set reports $build/reports
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
# The timer gives slack per corner in seconds.
foreach corner [corner_names all] {
    set scene [sta::find_scene $corner]
    puts [format "corner %s: setup %.3f ns, hold %.3f ns, TNS %.3f ns" $corner \
        [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}] \
        [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]]
}
report_clock_latency -clock clk
report_checks -path_delay max -sort_by_slack -group_path_count 20 -digits 3 > $reports/4_cts_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 -digits 3 > $reports/4_cts_hold.rpt
global_connect
write_db $build/4_cts.odb
