# Repair on the detailed route: slew, capacitance, setup and hold at ss, tt
# and ff on extracted parasitics, the changed nets routed again, antennas
#
# The machinery is the ECO's (flow/eco.tcl), with the base revision's SDC and
# no cap on the buffers that hold repair adds.

set repair_mode base
source [file join [file dirname [info script]] eco.tcl]
