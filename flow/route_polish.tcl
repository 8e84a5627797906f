# Second repair on the detailed route: the route that the first repair made
# extracted again, its slew, capacitance, setup and hold misses repaired at
# ss, tt and ff, and the changed nets routed again
#
# The first repair (flow/route_repair.tcl) times its new and changed nets
# on placement estimates until they are routed; this pass mends what their
# wires turned out to be, with the ECO's machinery (flow/eco.tcl), the base
# revision's SDC and no cap on hold buffers. Like the first repair, it keeps
# the wires of every net that it does not change (flow/eco_route.tcl).

set repair_mode polish

# Slew and capacitance margin in percent: the first repair's new nets, timed
# on placement estimates with 10%, came out of run R10's route up to
# 3.47 ns against the 1.5 ns limit.
set polish_margin 20

# Hold margin in ns beyond the uncertainty: after run R10's reroute, repaired
# with 20 ps, hold missed by up to 25 ps at ff.
set polish_hold_margin 0.05

# Antenna rounds after the detailed route
# Each round routes only the nets that its diodes changed (eco_route.tcl),
# so the polish takes as many rounds as the first repair.
set polish_antenna_rounds 3

source [file join [file dirname [info script]] eco.tcl]
