# Filler cells and the final database

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# The repair stage's database, or the one that FINAL_START names (flow.mk)
load_stage [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "5_3_repair.odb"}] all

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
