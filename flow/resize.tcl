# Electrical repair after global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global_place.odb

# Ties
# Synthesis leaves one tie cell of each level, whose net then crosses the die
# to every SRAM write enable and constant AXI bit (8 ns of slew at the slow
# corner). Each load gets its own tie beside it.
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/LO]
repair_tie_fanout -separation 5 [get_lib_pins */sky130_fd_sc_hd__conb_1/HI]

estimate_parasitics -placement

# Ports
# Every switching port gets a buffer of its own at the pin.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_2

# Repair
# No fanout limit: repair meets one with chains of small buffers, which cost
# 7 to 11 ns on the worst paths of the first run. The large nets already have
# their trees from the scan stage.
repair_design

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build/3_2_resize.odb
