# Filler cells and the final database

source [file join [file dirname [info script]] load.tcl]
set ::clock_tree_built 1
# The repair stage's database, or the one that FINAL_START names (flow.mk)
load_stage [expr {[info exists ::env(FINAL_START)] ? $::env(FINAL_START) : "5_6_close.odb"}] all

# A Verilog module cannot hold a net and a cell of one name. The flow's
# reset and scan-enable trees named each buffer's output net after the
# buffer (fanout_tree.tcl up to run R9), which stopped
# sign-off's Yosys on the final netlist; such nets take the suffix _net.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new ${name}_net
    while {[$block findNet $new] ne "NULL" || [$block findInst $new] ne "NULL"} { append new _ }
    $net rename $new
    incr renamed
}
puts "Nets renamed apart from cells of the same name: $renamed"

filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement -verbose

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
