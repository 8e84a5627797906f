# Hand-off views of one corner: SPEF and Liberty, with the LEF, netlist and SDC once

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS)
file mkdir $views

# One corner a session
# With both corners loaded, the fast timing model takes the slow corner's
# clock-to-output and hides hold misses at the chip level.
read_db $build/6_final.odb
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
    read_sdc $repo/flow/athenry_bpe_shift.sdc
    write_sdc $views/athenry_bpe_shift.sdc
    exit
}
read_sdc $repo/flow/athenry_bpe_func.sdc

# Extraction
# The slow corner takes the rules' maximum, the typical their nominal and
# the fast corner their minimum.
set extreme [dict get {slow max typical nom fast min} $corner]
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rc_rules.$extreme.calibre
write_spef $views/athenry_bpe_$corner.spef
read_spef $views/athenry_bpe_$corner.spef

# Timing model
write_timing_model -library_name athenry_bpe_$corner $views/athenry_bpe_$corner.lib

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/athenry_bpe.lef
    write_verilog $views/athenry_bpe.v
    write_sdc $views/athenry_bpe_func.sdc
}
