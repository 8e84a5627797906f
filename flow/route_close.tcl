# Closing repairs on the polished route: the route before extracted again,
# the slew, capacitance, setup and hold misses that its rerouted nets left
# repaired at ss, tt and ff, gate pins over the antenna rule buffered, and
# the changed nets routed again
#
# The polish times the nets that it changes on placement estimates. On run
# R23 two of them came back from the router at twice their length
# (_043952_ from 98 to 196 um, _043954_ from 180 to 328 um, around a
# nand2 that it had resized and moved one row), and their a21oi_1 driver
# then reached 1.62 ns of slew and -0.801 ns of setup slack at ss. These
# passes mend such nets on their extracted wires and keep the clock tree.
# CLOSE_ROUND 1 starts from the polish, 2 from round 1 (flow.mk).
#
# Each round changes as little as it can. Build r47 gave round 1 a setup
# margin of 0.2 ns: it changed 154 nets against 33 without, and ended at
# -0.322 ns and a TNS of -5.43 ns after its route, against -0.146 ns over 7
# endpoints (build r46), since each rerouted net is again timed on an
# estimate until it is extracted.

set repair_mode close
set close_round [expr {[info exists ::env(CLOSE_ROUND)] ? $::env(CLOSE_ROUND) : 1}]
set polish_margin 20
set polish_hold_margin 0.05
set polish_antenna_rounds 3

# Round 2
# Round 1's diodes found no free sites at three gate pins of build r46, and
# its antenna round mended none, so round 2 buffers such pins instead. Its
# timing repair only delays the clock of registers that miss setup
# (flow/capture_delays.tcl): on build r48, a second round of repair_timing
# and repair_design on r46's route changed 66 nets and ended at -0.206 ns
# over 33 endpoints after its route, against r46's -0.146 over 7, with a
# rebuffer of 0.37 ns on a path that had met.
if {$close_round > 1} { set ::eco_antenna_fix buffers }
set capture_delay_cells {sky130_fd_sc_hd__clkbuf_1 sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s25_1}
set capture_margin 0.03
set capture_overshoot 0.1

source [file join [file dirname [info script]] eco.tcl]
