# Hand-off views of one corner: SPEF and Liberty, with the LEF, netlist and SDC once

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# Revision
# The industrial revision's views come from its own database and SDC.
set revision [expr {[info exists ::env(VIEW_REVISION)] ? $::env(VIEW_REVISION) : "athenry_bpe"}]
if {$revision eq "athenry_bpe"} {
    set database $build/6_final.odb
} else {
    set database $::env(VIEW_DATABASE)
}

# One corner a session
# With both corners loaded, the fast timing model takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
read_db $database
read_liberty [set ${corner}_lib]
foreach macro $macros { read_liberty $macro_views/$macro.lib }

# The tree is built, so the port budgets count from the registers' mean
# arrival and the timing model carries the block's insertion delay.
set ::clock_tree_built 1

# The block's SDC drives its inputs through a buf_2, and write_timing_model
# counts that cell into every arc from an input, the clock ports' included,
# so chip-level timing would read hold from the views better than flat. The
# views are written without it: the chip's own drivers take its place.
rename set_driving_cell flow_set_driving_cell
proc set_driving_cell {args} {}

# Shift mode needs only its constraints.
if {[info exists ::env(VIEW_MODE)] && $::env(VIEW_MODE) eq "shift"} {
    read_sdc $repo/flow/${revision}_shift.sdc
    write_sdc $views/${revision}_shift.sdc
    exit
}
read_sdc $repo/flow/${revision}_func.sdc

# Extraction
# The slow corner takes the rules' maximum, the typical their nominal and
# the fast corner their minimum.
set extreme [dict get {slow max typical nom fast min} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules.$extreme.calibre
write_spef $views/${revision}_$corner.spef
read_spef $views/${revision}_$corner.spef

# Timing model
write_timing_model -library_name ${revision}_$corner $views/${revision}_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/${revision}.lef
    write_verilog $views/${revision}.v
    write_sdc $views/${revision}_func.sdc
}
