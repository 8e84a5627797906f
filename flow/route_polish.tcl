# Second repair on the detailed route: the route that the first repair made
# extracted again, its slew, capacitance, setup and hold misses repaired at
# ss, tt and ff, and the design routed again
#
# The first repair (flow/route_repair.tcl) routes every net again after its
# changes, so its results are timed on wires that no longer exist: on run
# R10 the new route had 1,050 slew misses at ss where the repair had left
# 74. This pass mends what the new wires broke, with the ECO's machinery
# (flow/eco.tcl), the base revision's SDC and no cap on hold buffers. Its
# changes are a fraction of the first repair's, so the route that follows
# differs less from the one that it was timed on.

set repair_mode polish

# Slew and capacitance margin in percent: the first repair's new nets, timed
# on placement estimates with 10%, came out of run R10's reroute up to
# 3.47 ns against the 1.5 ns limit.
set polish_margin 20

# Hold margin in ns beyond the uncertainty: after run R10's reroute, repaired
# with 20 ps, hold missed by up to 25 ps at ff.
set polish_hold_margin 0.05

# Antenna rounds after the detailed route
set polish_antenna_rounds 1

source [file join [file dirname [info script]] eco.tcl]
