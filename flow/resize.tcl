# Electrical repair after global placement

source [file join [file dirname [info script]] load.tcl]
load_stage 3_1_global_place.odb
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
