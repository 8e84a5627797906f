# Global placement, timing driven, then the scan chains by location

source [file join [file dirname [info script]] load.tcl]
load_stage 2_3_pdn.odb

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
pad_ties

# Blockages
# The placer counts every blockage of the die as fixed area inside each
# region, which leaves the burst region a negative density (GPL-0302).
# Blockages are therefore lifted while it runs, the logic region keeps the
# cells out of the ring's channels meanwhile, and the blockages are put back
# for legalisation.
set block [ord::get_db_block]
set blockages {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft]]
    odb::dbBlockage_destroy $blockage
}

# Wire length only. Buffers that the timing-driven steps insert belong to no
# region, and the placer then spread them over the whole die: with the
# interface strip, the top level never converged (overflow 0.5 after 1,600
# iterations, wire length 40 m against 5 m). With the steps weighting nets
# only, placement took 48 minutes against 4 without them, for the same wire
# length (9.78 against 9.75 m), so repair and timing wait for the stages
# after placement. Run R21, weighted at three overflows (39 minutes), was
# better after the tree's repair (-0.552 ns against -0.623 ns) but signed
# off 0.67 ns worse than R20 at ss, with clock pins over 150 ps at tt.
#
# Each cell counts one site wider on either side. Without it the detailed
# router's last violations lay in the bins of 53 to 66% cell density (run
# R9); with it, on the same netlist, 100 um bins at 50% or more fell from 29
# to 6 after the tree, global routing left 88 overflow (R9: 216), and
# detailed routing 62,049 and 34,509 violations after its first two passes
# (R9: 85,999 and 58,058), for -0.836 ns after the tree's repair (R9:
# -0.413 ns; probe r26, runs/r9_cache_west.rst).
global_placement -density $place_density -pad_left 1 -pad_right 1

foreach blockage $blockages {
    lassign $blockage x0 y0 x1 y1 soft
    set restored [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
    if {$soft} { $restored setSoft }
}

# The logic region served the placer alone. With it the legaliser crashed
# (signal 11 in its padding check), so it goes before legalisation, and the
# burst region stays.
set logic [$block findGroup logic]
odb::dbGroup_destroy $logic
odb::dbRegion_destroy [$block findRegion logic]

source $repo/flow/fanout_tree.tcl
source $repo/flow/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns
global_connect
write_db $build/3_1_global_place.odb
