# Detailed routing and the antennas that it leaves

source [file join [file dirname [info script]] load.tcl]
read_db $build/5_1_grt.odb
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1

# Antennas on the routed wires
# The detailed router takes other paths and layers than global routing near
# many pins, so a few nets break the rule again. Each round gives them diodes
# and reroutes only the changed region.
set round 0
while {[check_antennas] > 0 && $round < 3} {
    repair_antennas
    detailed_route -output_drc $build/reports/5_route_drc.rpt -verbose 1
    incr round
}
check_antennas -report_file $build/reports/5_route_antenna.rpt
global_connect
write_db $build/5_route.odb
