# Clock tree on clk and hclk, SRAM clock pins balanced with the registers

source [file join [file dirname [info script]] load.tcl]
load_stage 3_place.odb both
estimate_parasitics -placement

# With both corners loaded the builder finds no layout for its dummy loads
# (CTS-0118), so it balances without them.
set_placement_padding -masters sky130_fd_sc_hd__conb_1 -left 1 -right 1
clock_tree_synthesis -root_buf sky130_fd_sc_hd__clkbuf_16 \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
    -sink_clustering_enable -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
repair_clock_nets
detailed_placement
check_placement -verbose

report_clock_skew
global_connect
write_db $build/4_1_cts.odb
