# Detailed routing and the antennas that it leaves

source [file join [file dirname [info script]] load.tcl]
read_db $build/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# Detailed routing stops after detail_route_passes passes, so that every run
# reaches repair, the final stage and sign-off, whose drc check counts what
# is left: on runs R7 and R8 the router had not converged after 14 passes and
# three hours, and the later passes took 15 to 30 minutes each for a few
# hundred violations.
set detail_route_passes 7

# The violation report is written every fourth pass as well, because a
# route that has not converged by the session's end leaves nothing else to
# show where its violations are.
detailed_route -output_drc $build/reports/5_route_drc.rpt -drc_report_iter_step 4 -verbose 1 \
    -droute_end_iter $detail_route_passes

# Antennas on the routed wires are only reported here: the repair stage
# (route_repair.tcl) routes its changed nets again anyway and gives the
# antennas their diodes after that, which saves a detailed route of the
# whole design per round here.
check_antennas -report_file $build/reports/5_route_antenna.rpt
global_connect
write_db $build/5_route.odb
